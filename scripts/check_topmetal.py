#!/usr/bin/env python3
# TopMetal2 check

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYER = "TopMetal2"
METAL_PURPOSES = ("drawing", "pin", "filler")
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def fail(cause):
    print(f"check_topmetal: FAIL ({cause})")
    sys.exit(1)


def read_layer_numbers(path):
    """Purpose name to (layer, datatype) of TopMetal2, from a KLayout layer properties file or a flow map."""
    numbers = {}
    if path.suffix == ".lyp":
        for properties in ElementTree.parse(path).getroot().iter("properties"):
            name = properties.findtext("name") or ""
            source = properties.findtext("source") or ""
            match = re.match(r"(\d+)/(\d+)", source)
            if name.startswith(f"{LAYER}.") and match:
                numbers[name.split(".", 1)[1]] = (int(match.group(1)), int(match.group(2)))
    else:
        for line in path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 4 and fields[0] == LAYER:
                for purpose in fields[1].split(","):
                    numbers.setdefault(purpose.lower(), (int(fields[2]), int(fields[3])))
        if "net" in numbers:
            numbers.setdefault("drawing", numbers["net"])
    return numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's .lyp or the flow's .map file")
    parser.add_argument("--top", help="top cell, if the file has several")
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Find the layer numbers
    numbers = read_layer_numbers(Path(args.layers))
    if "drawing" not in numbers:
        fail(f"no {LAYER} drawing layer in {args.layers}")
    layer_number = numbers["drawing"][0]
    print(f"check_topmetal: {LAYER} is layer {layer_number} in {args.layers} "
          f"({', '.join(f'{k} {v[0]}/{v[1]}' for k, v in sorted(numbers.items()))})")

    # Read the layout
    print(f"check_topmetal: reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = layout.top_cells()
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
    box = top.dbbox()
    print(f"check_topmetal: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, "
          f"{layout.cells()} cells")

    # Count every shape and text on the layer, any datatype
    problems = []
    metal = db.Region()
    total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        purpose = next((k for k, v in numbers.items() if v == (info.layer, info.datatype)), "unnamed")
        print(f"check_topmetal:   {info.layer}/{info.datatype} ({purpose}): {count} shapes")
        total += count
        if (info.layer, info.datatype) in [numbers[p] for p in METAL_PURPOSES if p in numbers]:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    print(f"check_topmetal: {total} shapes on {LAYER}")
    if total:
        problems.append(f"{total} shapes on {LAYER}")

    # Measure the spacing of wide, long-running lines
    metal.merge()
    half_wide = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half_wide).sized(half_wide)

    # The check runs unshielded because the wide parts overlap the lines they
    # came from, which would otherwise hide every pair. Two wide lines give the
    # same pair twice, once from each side, so pairs are counted once.
    pairs = metal.separation_check(wide, int(round(SPACE_UM / layout.dbu)),
                                   min_projection=int(round(RUN_UM / layout.dbu)) + 1, shielded=False)
    violations = {}
    for pair in pairs.each():
        edges = sorted((min(e.p1, e.p2).to_s(), max(e.p1, e.p2).to_s()) for e in (pair.first, pair.second))
        violations.setdefault(tuple(edges), pair)
    print(f"check_topmetal: spacing under {SPACE_UM} um between {LAYER} lines where one is wider than "
          f"{WIDE_UM} um over a run above {RUN_UM} um: {len(violations)} found "
          f"({metal.count()} merged shapes, {wide.count()} with wide parts)")
    for pair in list(violations.values())[:5]:
        first, second = pair.first.to_dtype(layout.dbu), pair.second.to_dtype(layout.dbu)
        print(f"check_topmetal:   {pair.distance() * layout.dbu:.3f} um between {first} and {second}")
    if violations:
        problems.append(f"{len(violations)} {LAYER} spacing violations")

    if problems:
        fail("; ".join(problems))
    print(f"check_topmetal: PASS (nothing on {LAYER}, no spacing violation)")


if __name__ == "__main__":
    main()
