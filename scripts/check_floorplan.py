#!/usr/bin/env python3
"""Floorplan and scan target check"""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# Targets of the floorplan and scan plan
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 2.0
TOP_LAYER = {"rcf_fit": 6, "rcf_top": 7}
CHANNEL_MAX_UM = 12.0
CHAIN_MAX_FLOPS = 700
PARTITION_ORIENT = {"u_fit0": "N", "u_fit1": "FS", "u_fit2": "FN", "u_fit3": "S"}
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
SUPPLY_PINS = {"VDD", "VSS"}
ROUNDING_UM = 0.005
ROW_UM = 0.27
BUFFER = re.compile(r"(BUF|HB\d|INV|CKINV)\w*_ASAP7")


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, text):
        print(f"  {'pass' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


# Read the flow's settings
def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match[1]] = match[2].strip("{}").strip()
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match[1]) if match else 0


# Read LEF sizes
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


# Read a DEF
class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.wire_layers = set()
        self._read(Path(path).read_text(errors="replace"))

    def um(self, value):
        return float(value) / self.units

    def _read(self, text):
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.units = float(units[1]) if units else 1000.0
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(self.um(value) for value in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            self.rows.append((row[1], self.um(row[2]), self.um(row[3]), int(row[4]), int(row[5]), self.um(row[6]), self.um(row[7])))
        self._components(self._section(text, "COMPONENTS"))
        self._pins(self._section(text, "PINS"))
        self._blockages(self._section(text, "BLOCKAGES"))
        self._nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match[1] if match else ""

    @staticmethod
    def _statements(section):
        return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]

    def _components(self, section):
        for statement in self._statements(section):
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            location = (self.um(place[2]), self.um(place[3]), place[4]) if place else None
            self.components[unescape(words[1])] = (words[2], location)

    def _pins(self, section):
        for statement in self._statements(section):
            words = statement.split()
            name = unescape(words[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            self.pins[name] = {
                "layer": layer[1] if layer else None,
                "at": (self.um(place[1]), self.um(place[2])) if place else None,
                "use": use[1] if use else "SIGNAL",
            }

    def _blockages(self, section):
        for statement in self._statements(section):
            if "PLACEMENT" not in statement or "+ SOFT" in statement:
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append(tuple(self.um(value) for value in rect.groups()))

    def _nets(self, section):
        for statement in self._statements(section):
            name = unescape(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
                self.wire_layers.add(layer)

    def core(self, extra=()):
        """The rows' outline, widened by the macros that stand beside them."""
        boxes = [(row[1], row[2], row[1] + row[3] * row[5], row[2] + ROW_UM) for row in self.rows] + list(extra)
        return min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)


def unescape(name):
    return name.replace("\\", "")


def box_of(location, size):
    x, y, orient = location
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(one, two):
    return one[0] < two[2] - ROUNDING_UM and two[0] < one[2] - ROUNDING_UM and one[1] < two[3] - ROUNDING_UM and two[1] < one[3] - ROUNDING_UM


def covers(outer, inner):
    return outer[0] <= inner[0] + ROUNDING_UM and outer[1] <= inner[1] + ROUNDING_UM and outer[2] >= inner[2] - ROUNDING_UM and outer[3] >= inner[3] - ROUNDING_UM


def edge_of(design, at):
    x0, y0, x1, y1 = design.die
    gaps = {"west": at[0] - x0, "east": x1 - at[0], "south": at[1] - y0, "north": y1 - at[1]}
    return min(gaps, key=gaps.get)


# Individual checks
def check_utilization(check, design, sizes):
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for master, location in design.components.values():
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    check.item(not missing, f"every placed master has a LEF size ({len(missing)} missing{': ' + ', '.join(sorted(missing)[:5]) if missing else ''})")
    share = 100.0 * used / core_area if core_area else 0.0
    check.item(abs(share - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
               f"utilization at the floorplan {share:.1f}% (target {UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g})")


def macros_of(design, sizes, block_masters):
    found = {}
    for name, (master, location) in design.components.items():
        if master in block_masters and location:
            found[name] = (master, location, box_of(location, sizes[master]))
    return found


def check_halos(check, design, sizes, macros, halo):
    check.item(halo > 0, f"macro halo setting {halo:g} um is above 0")
    bare = [name for name, (_, _, box) in macros.items()
            if not any(covers(blockage, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for blockage in design.blockages)]
    check.item(not bare, f"every macro has a placement blockage over itself and its {halo:g} um halo ({len(bare)} without{': ' + ', '.join(bare[:3]) if bare else ''})")
    intruders = []
    halos = [(name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)) for name, (_, _, box) in macros.items()]
    for name, (master, location) in design.components.items():
        if name in macros or not location or master not in sizes or master.startswith("TAPCELL"):
            continue
        cell = box_of(location, sizes[master])
        for macro, zone in halos:
            if overlaps(cell, zone):
                intruders.append(f"{name} in {macro}")
                break
    check.item(not intruders, f"no standard cell stands in a macro halo ({len(intruders)} do{': ' + ', '.join(intruders[:3]) if intruders else ''})")


def check_pin_sides(check, design, rules):
    wrong, unplaced, counted = [], [], 0
    for name, pin in design.pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SUPPLY_PINS or pin["use"] in ("POWER", "GROUND"):
            continue
        counted += 1
        if pin["at"] is None:
            unplaced.append(name)
            continue
        wanted = next(side for pattern, side in rules if re.fullmatch(pattern, base))
        side = edge_of(design, pin["at"])
        if side != wanted:
            wrong.append(f"{name} on {side}, not {wanted}")
    check.item(counted > 0 and not unplaced, f"{counted} signal pins are placed ({len(unplaced)} unplaced)")
    check.item(not wrong, f"every signal pin is on its edge ({len(wrong)} off{': ' + '; '.join(wrong[:4]) if wrong else ''})")


def check_layers(check, design, settings, level):
    limit = TOP_LAYER[level]
    for key in ("signal_layers", "clock_layers"):
        value = settings.get(key, "")
        top = max((layer_number(part) for part in re.split(r"[-\s]+", value) if part), default=0)
        check.item(0 < top <= limit, f"setting {key} = {value} stays within M1-M{limit}")
    pin_layers = {pin["layer"] for name, pin in design.pins.items() if pin["layer"] and pin["use"] not in ("POWER", "GROUND")}
    high = sorted(layer for layer in pin_layers | design.wire_layers if layer_number(layer) > limit)
    check.item(not high, f"signal pins and wires use M{limit} at most (seen {', '.join(sorted(pin_layers | design.wire_layers)) or 'none'})")


def check_fit_macros(check, design, macros, settings):
    x0, y0, x1, y1 = design.core([box for _, _, box in macros.values()])
    channel = float(settings.get("pin_channel", "0"))
    check.item(len(macros) == 10, f"ten macros are placed ({len(macros)} found)")
    # In R0 a fakeram has its pins on the west edge
    pin_edge = {}
    for name, (master, location, box) in macros.items():
        orient = location[2]
        row = "north" if abs(box[3] - y1) < ROW_UM else "south" if abs(box[1] - y0) < ROW_UM else None
        check.item(row is not None, f"{name} is flush with the north or south core edge")
        flipped = orient in ("S", "FS")
        check.item(orient in ("N", "S", "FN", "FS") and flipped == (row == "north"),
                   f"{name} is {orient}, upright in the south row and flipped in y in the north row")
        pin_edge[name] = (row, box[0] if orient in ("N", "FS") else box[2], box)
    lonely = []
    for name, (row, x, box) in pin_edge.items():
        facing = [other for other, (other_row, other_x, _) in pin_edge.items()
                  if other != name and other_row == row and abs(abs(other_x - x) - channel) <= ROUNDING_UM]
        if not facing:
            lonely.append(name)
    check.item(not lonely, f"every macro faces its pins to a partner across a {channel:g} um channel ({len(lonely)} do not)")


def check_top_macros(check, design, macros, settings):
    slots = dict(re.findall(r"(u_fit\d)\s*\{\s*\w+\s+\w+\s+(\w+)\s*\}", Path(settings["__path"]).read_text()))
    for name, wanted in PARTITION_ORIENT.items():
        setting = DEF_ORIENT.get(slots.get(name, ""), "?")
        check.item(setting == wanted, f"setting for {name} orientation {slots.get(name, 'missing')} (target {wanted})")
        placed = macros.get(name)
        check.item(placed is not None and placed[1][2] == wanted,
                   f"{name} is placed {placed[1][2] if placed else 'nowhere'} (target {wanted})")

    # Gaps without logic
    channel = float(settings.get("partition_channel", "99"))
    check.item(channel <= CHANNEL_MAX_UM, f"setting partition_channel {channel:g} um is at most {CHANNEL_MAX_UM:g}")
    die = design.die
    boxes = {name: macros[name][2] for name in PARTITION_ORIENT if name in macros}
    if len(boxes) != 4:
        check.item(False, "all four partitions are placed, so the channels can be measured")
        return
    gaps = {
        "west edge to u_fit0": boxes["u_fit0"][0] - die[0],
        "west edge to u_fit1": boxes["u_fit1"][0] - die[0],
        "u_fit2 to east edge": die[2] - boxes["u_fit2"][2],
        "u_fit3 to east edge": die[2] - boxes["u_fit3"][2],
        "south edge to u_fit0": boxes["u_fit0"][1] - die[1],
        "south edge to u_fit2": boxes["u_fit2"][1] - die[1],
        "u_fit1 to north edge": die[3] - boxes["u_fit1"][3],
        "u_fit3 to north edge": die[3] - boxes["u_fit3"][3],
        "west channel u_fit0 to u_fit1": boxes["u_fit1"][1] - boxes["u_fit0"][3],
        "east channel u_fit2 to u_fit3": boxes["u_fit3"][1] - boxes["u_fit2"][3],
    }
    for label, gap in gaps.items():
        check.item(-ROUNDING_UM <= gap <= CHANNEL_MAX_UM, f"gap {label} is {gap:.2f} um (at most {CHANNEL_MAX_UM:g})")


def check_chains(check, design, settings):
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    chains = int(settings.get("scan_chains", "0"))
    first = int(settings.get("scan_first_chain", "0"))
    check.item(chains > 0, f"setting scan_chains = {chains}")
    if not chains:
        return
    by_pin = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            by_pin[inst, pin] = net
    masters = {name: master for name, (master, _) in design.components.items()}

    # Follow a chain net through repair buffers and inverters to the next scan flop or port
    def next_flop(net, port=None):
        front, visited = [net], {net}
        for _ in range(16):
            following = []
            for one in front:
                connections = design.nets.get(one, [])
                flop = next((inst for inst, pin in connections if pin == "SI" and inst in flops), None)
                if flop or (port and ("PIN", port) in connections):
                    return flop or port
                for inst, pin in connections:
                    out = by_pin.get((inst, "Y"))
                    if pin == "A" and BUFFER.match(masters.get(inst, "")) and out and out not in visited:
                        visited.add(out)
                        following.append(out)
            front = following
        return None

    heads = [f"scan_in[{first + chain}]" for chain in range(chains)]
    if not any(next_flop(head) for head in heads):
        # Before stitching the chain length follows from the flop count
        planned = -(-len(flops) // chains)
        check.item(planned <= CHAIN_MAX_FLOPS,
                   f"{len(flops)} scan flops over {chains} chains give {planned} a chain, not stitched yet (at most {CHAIN_MAX_FLOPS})")
        return
    lengths, looped, open_ends, on_chains = [], [], [], set()
    for chain in range(first, first + chains):
        seen, tail = set(), f"scan_out[{chain}]"
        flop = next_flop(f"scan_in[{chain}]")
        while flop and flop != tail and flop not in seen:
            seen.add(flop)
            flop = next_flop(by_pin.get((flop, "QN"), ""), tail)
        if flop in seen:
            looped.append(chain)
        elif flop != tail:
            open_ends.append(chain)
        lengths.append(len(seen))
        on_chains |= seen
    longest = max(lengths)
    empty = [first + index for index, length in enumerate(lengths) if length == 0]
    check.item(not empty and not looped and not open_ends,
               f"{chains} chains run from scan_in to scan_out ({len(empty)} empty, {len(looped)} looped, {len(open_ends)} open)")
    check.item(len(on_chains) == len(flops), f"{len(on_chains)} of {len(flops)} scan flops are on a chain")
    check.item(longest <= CHAIN_MAX_FLOPS, f"longest chain {longest} flops, shortest {min(lengths)} (at most {CHAIN_MAX_FLOPS})")


def lef_paths(level, build):
    paths = sorted(glob.glob(str(PLATFORM_DIR / "lef" / "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [str(PLATFORM_DIR / "lef" / f"{name}.lef") for name in ("fakeram7_256x32", "fakeram_256x128")]
    if level == "rcf_top":
        paths.append(str(build / "rcf_fit" / "views" / "rcf_fit.lef"))
    return paths


def run_level(check, level, floorplan_def, placed_def, settings_path, build):
    print(f"{level}: settings {settings_path}")
    paths = lef_paths(level, build)
    missing = [path for path in paths + [str(settings_path), str(floorplan_def), str(placed_def)] if not Path(path).exists()]
    if not check.item(not missing, f"inputs exist ({', '.join(missing) if missing else 'settings, DEFs and LEFs'})"):
        return
    settings = read_settings(settings_path)
    settings["__path"] = str(settings_path)
    sizes = read_lef_sizes(paths)
    block_masters = {"fakeram7_256x32", "fakeram_256x128", "rcf_fit"}

    print(f"{level}: floorplan {floorplan_def}")
    floorplan = Def(floorplan_def)
    if level == "rcf_fit":
        wanted = float(settings.get("core_utilization", "0"))
        check.item(wanted == UTILIZATION_PCT, f"setting core_utilization = {wanted:g} (target {UTILIZATION_PCT:g})")
        check_utilization(check, floorplan, sizes)

    print(f"{level}: placed design {placed_def}")
    placed = Def(placed_def)
    macros = macros_of(placed, sizes, block_masters)
    halo = float(settings.get("macro_halo", "0"))
    check_halos(check, placed, sizes, {name: box for name, box in macros.items() if box[0] != "rcf_fit"}, halo)
    if level == "rcf_fit":
        check_fit_macros(check, placed, macros, settings)
        check_pin_sides(check, placed, [(r".*", "east")])
    else:
        check_top_macros(check, placed, macros, settings)
        check_pin_sides(check, placed, [(r"ingest_.*", "west"), (r"result_.*", "east"), (r".*", "south")])
    check_layers(check, placed, settings, level)
    check_chains(check, placed, settings)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["rcf_fit", "rcf_top"], action="append", help="level to check; default both")
    parser.add_argument("--floorplan-def", help="floorplan DEF of a single level")
    parser.add_argument("--def", dest="placed_def", help="placed DEF of a single level")
    parser.add_argument("--settings", help="flow settings of a single level")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder (default build)")
    args = parser.parse_args()
    levels = args.level or ["rcf_fit", "rcf_top"]
    if len(levels) > 1 and (args.floorplan_def or args.placed_def or args.settings):
        parser.error("--floorplan-def, --def and --settings need a single --level")

    check = Check()
    for level in levels:
        build = args.build / level
        run_level(check, level,
                  Path(args.floorplan_def or build / "floorplan.def"),
                  Path(args.placed_def or build / "place.def"),
                  Path(args.settings or ROOT / "flow" / level / "setup.tcl"), args.build)
    print(f"check_floorplan: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed or not check.passed else 0


if __name__ == "__main__":
    sys.exit(main())
