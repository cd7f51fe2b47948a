#!/usr/bin/env python3
"""Compare the layouts and netlists of two builds of release 1.1.

Holds a rebuild to a reference build: every listed file must exist in both
and be equal byte for byte, except that a GDS may differ in its date records
(BGNLIB and BGNSTR) alone. Prints one line a file and exits 1 on any other
difference or a missing file.

    rebuild_compare.py REFERENCE_BUILD REBUILT_BUILD
"""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# Release 1.1's synthesized netlists, frozen and ECO layouts and views
FILES = [
    "rcf_fit/synth/rcf_fit.v", "rcf_top/synth/rcf_top.v",
    "rcf_fit/floorplan.def", "rcf_fit/place.def", "rcf_fit/cts.def", "rcf_fit/route.def",
    "rcf_fit/eco.def", "rcf_fit/eco.v", "rcf_fit/eco.spef",
    "rcf_fit/ir_eco.def", "rcf_fit/ir_eco.v", "rcf_fit/ir_eco.spef",
    "rcf_fit/routed_views/rcf_fit.lef", "rcf_fit/routed_views/rcf_fit_slow.lib",
    "rcf_fit/routed_views/rcf_fit_fast.lib", "rcf_fit/routed_views/rcf_fit_typical.lib",
    "rcf_fit/ir_eco_views/rcf_fit.lef", "rcf_fit/ir_eco_views/rcf_fit_slow.lib",
    "rcf_fit/ir_eco_views/rcf_fit_fast.lib", "rcf_fit/ir_eco_views/rcf_fit_typical.lib",
    "rcf_top/floorplan.def", "rcf_top/place.def", "rcf_top/cts.def", "rcf_top/route.def",
    "rcf_top/eco.def", "rcf_top/eco.v", "rcf_top/eco.spef",
    "rcf_top/ir_eco.def", "rcf_top/ir_eco.v", "rcf_top/ir_eco.spef",
    "rcf_top/metal_eco.def", "rcf_top/metal_eco.v", "rcf_top/metal_eco.spef",
    "rcf_top/routed_views/rcf_top.lef", "rcf_top/routed_views/rcf_top_slow.lib",
    "rcf_fit/rcf_fit.gds", "rcf_fit/rcf_fit_ir_eco.gds",
    "rcf_top/rcf_top.gds", "rcf_top/rcf_top_ir_eco.gds", "rcf_top/rcf_top_metal_eco.gds",
]
DATE_RECORDS = (0x01, 0x05)


def records(path):
    data = path.read_bytes()
    at = 0
    while at + 4 <= len(data):
        length = struct.unpack(">H", data[at:at + 2])[0]
        if length < 4:
            break
        yield data[at + 2], data[at:at + length]
        at += length


def compare_gds(one, two):
    count = dates = other = 0
    a, b = list(records(one)), list(records(two))
    if len(a) != len(b):
        return f"{len(a)} against {len(b)} records"
    for (type_a, rec_a), (type_b, rec_b) in zip(a, b):
        count += 1
        if rec_a != rec_b:
            if type_a == type_b and type_a in DATE_RECORDS:
                dates += 1
            else:
                other += 1
    if other:
        return f"{other} of {count} records differ outside the date records"
    return None if not dates else f"equal but {dates} date records of {count}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", type=Path)
    parser.add_argument("rebuilt", type=Path)
    args = parser.parse_args()
    failures = 0
    for name in FILES:
        one, two = args.reference / name, args.rebuilt / name
        if not one.is_file() or not two.is_file():
            print(f"FAIL  {name}: missing in {'the reference' if not one.is_file() else 'the rebuild'}")
            failures += 1
            continue
        digest = hashlib.sha256(one.read_bytes()).hexdigest()[:12]
        if one.read_bytes() == two.read_bytes():
            print(f"PASS  {name}: equal byte for byte ({digest})")
            continue
        if name.endswith(".gds"):
            note = compare_gds(one, two)
            if note and note.startswith("equal"):
                print(f"PASS  {name}: {note}")
                continue
            print(f"FAIL  {name}: {note or 'differs'}")
        else:
            print(f"FAIL  {name}: differs")
        failures += 1
    print(f"rebuild_compare: {len(FILES) - failures} of {len(FILES)} files equal, {failures} differ or are missing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
