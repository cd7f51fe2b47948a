#!/usr/bin/env python3
"""Class the failing endpoints of a baseline timing run by path type.

Reads the timer's JSON reports that flow/rcf_top/grade_baseline.tcl writes
(every setup endpoint below zero slack, each with its worst path) and prints,
for each class of path, the endpoints, the worst slack and what the worst
path's delay is made of: cells, wires, the launch and capture clock paths,
the common path credit, and the setup time or outside budget. An endpoint of
the partition counts once for the four copies, which are one hardened block;
its worst copy gives the slack.

    grade_baseline.py REPORT_DIR [--out FILE]
"""

import argparse
import json
import os
import re
import sys

PS = 1e12
PARTITION = re.compile(r"^u_fit\d/")

# Classes in the order of the specification's list, each a test on the
# startpoint and endpoint names and the check type
CLASSES = (
    ("ingest", "ingest port path"),
    ("write", "spine-to-partition write path"),
    ("rotation", "bank rotation after the SRAM read"),
    ("broadcast", "coefficient broadcast"),
    ("lanes", "lane multipliers and adder trees"),
    ("solver", "solver"),
    ("results", "results path"),
    ("other", "anything else"),
)


def path_class(check):
    start, end = check["startpoint"], check["endpoint"]
    start_fit, end_fit = bool(PARTITION.match(start)), bool(PARTITION.match(end))
    local_start, local_end = PARTITION.sub("", start), PARTITION.sub("", end)
    if start.startswith("ingest_") or end.startswith("ingest_"):
        return "ingest"
    if start.startswith("result_") or end.startswith("result_"):
        return "results"
    if not start_fit and end_fit:
        if local_end.startswith(("u_write", "u_banks")) and "bist" not in local_start:
            return "write"
        if "coef" in local_end or "param" in local_end:
            return "broadcast"
        return "other"
    if not start_fit and not end_fit:
        if start.startswith(("u_broadcast", "u_table")) or end.startswith("u_broadcast"):
            return "broadcast"
        if start.startswith("u_solver") or end.startswith("u_solver"):
            return "solver"
        return "other"
    if end_fit and (local_end.startswith("u_window") or
                    (local_start.startswith("u_banks") and not local_end.startswith("u_banks"))):
        return "rotation"
    if end_fit and local_end.startswith(("gen_lane", "u_lane_sum")):
        return "lanes"
    if end_fit and "coef" in local_end:
        return "broadcast"
    return "other"


def make_up(check):
    """Split the worst path of one endpoint into its parts, in ps."""
    data = check.get("source_path", [])
    launch_clock = check.get("source_clock_path", [])
    capture_clock = check.get("target_clock_path", [])
    cells = wires = 0.0
    stages = 0
    for before, point in zip(data, data[1:]):
        step = (point["arrival"] - before["arrival"]) * PS
        if "capacitance" in point:
            cells += step
            stages += 1
        else:
            wires += step
    first = data[0] if data else {}
    port_start = first.get("instance", "x") == "" and not launch_clock
    return {
        "slack": check["slack"] * PS,
        "cells": cells,
        "wires": wires,
        "stages": stages,
        "launch": (launch_clock[-1]["arrival"] * PS) if launch_clock else 0.0,
        "capture": (capture_clock[-1]["arrival"] * PS) if capture_clock else 0.0,
        "crpr": check.get("crpr", 0.0) * PS,
        "margin": check.get("margin", 0.0) * PS,
        "input_budget": first.get("arrival", 0.0) * PS if port_start else 0.0,
        "type": check["type"],
    }


def read_run(path):
    with open(path) as text:
        checks = json.load(text)["checks"]
    classes = {}
    for check in checks:
        if check.get("path_type") != "max":
            raise ValueError(f"{path}: a {check.get('path_type')} path in a setup report")
        name = path_class(check)
        local = PARTITION.sub("", check["endpoint"])
        key = ("fit:" if PARTITION.match(check["endpoint"]) else "top:") + local
        entry = classes.setdefault(name, {})
        if key not in entry or check["slack"] < entry[key]["slack"]:
            entry[key] = check
    return len(checks), classes


def summary(path, label):
    total, classes = read_run(path)
    lines = [f"{label}: {total} failing endpoints in the flat layout "
             f"({sum(len(v) for v in classes.values())} with each partition endpoint once)", ""]
    header = ("class", "endpoints", "worst ps", "cells ps", "wires ps", "stages", "launch clk ps",
              "capture clk ps", "CRPR ps", "setup or budget ps", "worst path")
    rows = []
    for name, title in CLASSES:
        entry = classes.get(name, {})
        if not entry:
            rows.append((title, "0", "", "", "", "", "", "", "", "", ""))
            continue
        worst = min(entry.values(), key=lambda c: c["slack"])
        part = make_up(worst)
        budget = part["margin"] if part["type"] != "output_delay" else part["margin"]
        if part["input_budget"]:
            budget_text = f"in {part['input_budget']:.1f}, setup {part['margin']:.1f}"
        elif part["type"] == "output_delay":
            budget_text = f"out {budget:.1f}"
        else:
            budget_text = f"{budget:.1f}"
        rows.append((title, str(len(entry)), f"{part['slack']:.1f}", f"{part['cells']:.1f}",
                     f"{part['wires']:.1f}", str(part["stages"]), f"{part['launch']:.1f}",
                     f"{part['capture']:.1f}", f"{part['crpr']:.1f}", budget_text,
                     f"{worst['startpoint']} -> {worst['endpoint']}"))
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines.append(rule)
    lines.append(" ".join(h.ljust(w) for h, w in zip(header, widths)))
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(c.ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report_dir")
    parser.add_argument("--out", help="write the tables here as well")
    args = parser.parse_args()
    runs = (("baseline_as_is.json", "as they are"),
            ("unrestricted_swapped.json", "with the Vt swap unrestricted"))
    lines = []
    for name, label in runs:
        path = os.path.join(args.report_dir, name)
        if not os.path.exists(path):
            print(f"grade_baseline: {path} is missing", file=sys.stderr)
            return 1
        lines += summary(path, label) + [""]
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
