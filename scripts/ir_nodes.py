#!/usr/bin/env python3
"""Drop at the partitions' load nodes from per-layer drop maps"""

import argparse
import sys
from pathlib import Path

from ir_split import read_map

# Partition outlines in the top (um), as the routed top's DEF places them
PARTITIONS = {
    "u_fit0": (0.0, 0.0, 174.982, 146.178),
    "u_fit1": (0.0, 157.302, 174.982, 303.48),
    "u_fit2": (280.238, 0.0, 455.22, 146.178),
    "u_fit3": (280.238, 157.302, 455.22, 303.48),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", type=Path, help="folder with NET_M6.csv drop maps")
    parser.add_argument("--worst", type=int, default=3, help="nodes to list per rail")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    for net in ("VDD", "VSS"):
        path = args.maps / f"{net}_M6.csv"
        if not path.exists():
            print(f"ir_nodes: FAIL, no {path}", flush=True)
            return 1
        bins = read_map(path)

        # Take the bins on each partition's centre line, one node per strap
        nodes = []
        for name, (x1, y1, x2, y2) in PARTITIONS.items():
            centre = (x1 + x2) / 2.0
            line = sorted((y, value) for (x, y), value in bins.items()
                          if abs(x - centre) <= 0.5 and y1 <= y <= y2 and value > 0.0)
            straps = []
            for y, value in line:
                if straps and y - straps[-1][0] <= 1.0:
                    if value > straps[-1][1]:
                        straps[-1] = (y, value)
                    continue
                straps.append((y, value))
            if not straps:
                print(f"ir_nodes: FAIL, no {net} M6 node on the centre line of {name}", flush=True)
                return 1
            drops = [value for _, value in straps]
            print(f"ir_nodes: {net} {name} {len(straps)} nodes, {min(drops):.2f} to {max(drops):.2f} mV",
                  flush=True)
            nodes.extend((value, name, centre, y) for y, value in straps)
        nodes.sort(reverse=True)
        for value, name, x, y in nodes[:args.worst]:
            print(f"ir_nodes: {net} worst {value:.2f} mV ({100.0 * value / 1000.0 / args.volts:.3f}%) "
                  f"at {name} {x:.2f} {y:.2f}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
