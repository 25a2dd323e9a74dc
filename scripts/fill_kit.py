#!/usr/bin/env python3
# The kit's filler on a block

import argparse
import sys

import klayout.db as db

# The kit's filler fills only the holes of EdgeSeal (39/0)
EDGE_SEAL = (39, 0)
FRAME_UM = 10.0


def fail(message):
    print(f"fill_kit: FAIL ({message})")
    sys.exit(1)


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"no cell {top_name} in {path}")
    return layout, top


def frame(args):
    layout, top = read(args.gds, args.top)
    seal = layout.layer(*EDGE_SEAL)
    if not top.begin_shapes_rec(seal).at_end():
        fail(f"{args.gds} already has shapes on EdgeSeal {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")

    # Draw a frame whose hole is the block's extent
    extent = top.bbox()
    margin = int(round(FRAME_UM / layout.dbu))
    ring = db.Region(extent.enlarged(margin, margin)) - db.Region(extent)
    top.shapes(seal).insert(ring)
    layout.write(args.out)
    print(f"fill_kit: frame around {extent.width() * layout.dbu:.2f} x {extent.height() * layout.dbu:.2f} um, wrote {args.out}")


def merge(args):
    layout, top = read(args.gds, args.top)

    # Take each filler's shapes from its pattern cells and put them into the top
    # cell, which sign-off allows fill in
    for path in args.fill:
        filled, filled_top = read(path, args.top)
        patterns = [instance for instance in filled_top.each_inst() if instance.cell.name.endswith("_FILL_CELL")]
        if not patterns:
            fail(f"no filler cell in {path}")
        for index in filled.layer_indexes():
            info = filled.get_info(index)
            if info.datatype != 22:
                continue
            shapes = db.Region(filled_top.begin_shapes_rec(index))
            if shapes.is_empty():
                continue
            target = layout.layer(info.layer, info.datatype)
            if not top.begin_shapes_rec(target).at_end():
                fail(f"{args.gds} already holds fill on {info.layer}/{info.datatype}")
            top.shapes(target).insert(shapes)
            area = shapes.area() * layout.dbu * layout.dbu
            print(f"fill_kit: {info.layer}/{info.datatype} {shapes.count():9d} shapes {area:14.1f} um2 from {path}")
    layout.write(args.out)
    print(f"fill_kit: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("frame", "merge"))
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--fill", nargs="+", default=[], help="the filler's outputs, for merge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "frame":
        frame(args)
    else:
        merge(args)


if __name__ == "__main__":
    main()
