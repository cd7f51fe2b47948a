#!/usr/bin/env python3
"""Static drop split per layer and via level"""

import argparse
import csv
import math
import sys
from pathlib import Path

LAYERS = ("M1", "M2", "M5", "M6", "M7", "M8", "M9")
VIAS = {("M1", "M2"): "V1", ("M2", "M5"): "V2-V4", ("M5", "M6"): "V5",
        ("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}


def fail(message):
    print(f"ir_split: FAIL, {message}", flush=True)
    sys.exit(1)


def read_map(path):
    """Return {(x, y): drop in mV} for the bin centres of one layer's map."""
    bins = {}
    with path.open() as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 5:
            fail(f"{path}: not a drop map")
        for row in reader:
            try:
                x0, y0, x1, y1, value = (float(field) for field in row)
            except ValueError:
                fail(f"{path}: cannot read the row {row}")
            bins[(round((x0 + x1) / 2.0, 3), round((y0 + y1) / 2.0, 3))] = value
    return bins


def nearest(bins, point, radius):
    best = None
    for key in bins:
        distance = math.dist(key, point)
        if distance <= radius and (best is None or distance < best[0]):
            best = (distance, key)
    return None if best is None else best[1]


def feeding_site(lower, upper, point, radius):
    """Return the via site nearest to the point, a bin with nodes of both layers.

    The lateral run to it stays on the lower layer, so each layer's part is
    the run to its nearest via and the via, and the spread across the die
    shows as the last layer's part.
    """
    sites = [key for key in lower if key in upper and math.dist(key, point) <= radius]
    if not sites:
        return None
    return min(sites, key=lambda key: (round(math.dist(key, point), 3), lower[key]))


def split(maps, start_layer, point, radius):
    rows = []
    layers = [layer for layer in LAYERS if layer in maps]
    layers = layers[layers.index(start_layer):]
    here = nearest(maps[start_layer], point, radius)
    if here is None:
        fail(f"no {start_layer} node within {radius} um of {point}")
    total = maps[start_layer][here]
    rows.append(("start", start_layer, here, total))
    for lower, upper in zip(layers, layers[1:]):
        site = feeding_site(maps[lower], maps[upper], here, radius)
        if site is None:
            fail(f"no {lower} to {upper} via within {radius} um of {here}")
        rows.append((lower, f"{lower} to the via", site, maps[lower][here] - maps[lower][site]))
        rows.append((VIAS.get((lower, upper), f"{lower}-{upper}"), "via", site,
                     maps[lower][site] - maps[upper][site]))
        here = site
    top = layers[-1]
    rows.append((top, f"{top} to the bumps", here, maps[top][here]))
    return total, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("maps", type=Path, help="folder with NET_LAYER.csv drop maps")
    parser.add_argument("net")
    parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"),
                        help="point in um; default: the worst bin of any layer")
    parser.add_argument("--layer", help="layer of the starting node; default: the worst bin's")
    parser.add_argument("--radius", type=float, default=12.0, help="search radius in um")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--prefix", default="", help="file name prefix of the maps")
    args = parser.parse_args()

    maps = {}
    for layer in LAYERS:
        path = args.maps / f"{args.prefix}{args.net}_{layer}.csv"
        if path.exists():
            maps[layer] = read_map(path)
            print(f"ir_split: {args.net} {layer} {len(maps[layer])} bins", flush=True)
    if "M1" not in maps and "M6" not in maps:
        fail(f"no drop maps of {args.net} in {args.maps}")
    if "M9" not in maps:
        fail(f"no M9 map of {args.net} in {args.maps}")

    if args.at is None:
        layer, key = max(((layer, key) for layer, bins in maps.items() for key in bins),
                         key=lambda item: maps[item[0]][item[1]])
        point = key
        start = args.layer or layer
    else:
        point = tuple(args.at)
        start = args.layer or ("M1" if "M1" in maps else "M6")

    total, rows = split(maps, start, point, args.radius)
    print(f"ir_split: {args.net} drop {total:.2f} mV ({100.0 * total / 1000.0 / args.volts:.2f}%) "
          f"on {start} at {point[0]:.1f} {point[1]:.1f}")
    parts = 0.0
    for name, what, site, value in rows[1:]:
        parts += value
        print(f"ir_split: {name:6s} {what:18s} {value:7.2f} mV {100.0 * value / total:5.1f}%  "
              f"at {site[0]:.2f} {site[1]:.2f}")
    if abs(parts - total) > 0.01:
        fail(f"the parts add up to {parts:.2f} mV, not {total:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
