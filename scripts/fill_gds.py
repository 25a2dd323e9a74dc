#!/usr/bin/env python3
# Fill shapes of a DEF added to a merged GDS

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"fill_gds: FAIL ({message})")
    sys.exit(1)


def fill_layers(map_file):
    layers = {}
    with open(map_file) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and not fields[0].startswith("#") and "FILL" in fields[1].split(","):
                layers[fields[0]] = (int(fields[2]), int(fields[3]))
    if not layers:
        fail(f"no FILL entry in {map_file}")
    return layers


def def_fills(def_file):
    units = None
    fills = []
    inside = False
    layer = None
    number = r"(-?\d+)"
    rect = re.compile(rf"RECT\s*\(\s*{number}\s+{number}\s*\)\s*\(\s*{number}\s+{number}\s*\)")
    with open(def_file) as stream:
        for line in stream:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
            if not inside:
                if re.match(r"\s*FILLS\s+\d+\s*;", line):
                    inside = True
                continue
            if re.match(r"\s*END\s+FILLS", line):
                return units, fills
            found = re.search(r"-\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            boxes = rect.findall(line)
            if not boxes and not found and line.strip() not in ("", ";"):
                fail(f"unparsed line in FILLS of {def_file}: {line.strip()}")
            for box in boxes:
                fills.append((layer, tuple(int(value) for value in box)))
    fail(f"no FILLS section in {def_file}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = fill_layers(args.map)
    units, fills = def_fills(args.def_file)
    if units is None:
        fail(f"no UNITS in {args.def_file}")
    if not fills:
        fail(f"FILLS of {args.def_file} is empty")

    # Add the shapes to the top cell alone
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")
    scale = 1.0 / units / layout.dbu
    counts = {}
    for name, (x1, y1, x2, y2) in fills:
        if name not in layers:
            fail(f"layer {name} has no FILL entry in {args.map}")
        index = layout.layer(*layers[name])
        top.shapes(index).insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
        counts[name] = counts.get(name, 0) + 1

    for name in sorted(counts):
        print(f"fill_gds: {name:10s} {counts[name]:8d} shapes on {layers[name][0]}/{layers[name][1]}")
    layout.write(args.out)
    print(f"fill_gds: {len(fills)} shapes added to {args.top}, wrote {args.out}")


if __name__ == "__main__":
    main()
