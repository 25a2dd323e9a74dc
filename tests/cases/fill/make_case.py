#!/usr/bin/env python3
# Fill extraction case

import argparse
from pathlib import Path

# Microns, in DEF units of 1000
UNITS = 1000
WIRE_X = {"a": 10.0, "b": 20.0, "c": 30.0}
WIRE_Y = (5.0, 55.0)
WIRE_WIDTH = 0.2

# Fill as the router's fill command draws it from the platform's rules: 2 x 5 um with the
# long side along the layer's routing direction (Metal2 upright, Metal3 across), 1.2 um apart
# and 1.0 um from other metal on the same layer
FILL_SHORT = 2.0
FILL_LONG = 5.0
FILL_GAP = 1.2
FILL_TO_WIRE = 1.0


def um(value):
    return int(round(value * UNITS))


def column(layer, left, width, height):
    fills = []
    y = 10.0
    while y + height <= 50.0:
        fills.append((layer, left, y, left + width, y + height))
        y += height + FILL_GAP
    return fills


def beside_fills():
    return column("Metal2", WIRE_X["b"] + WIRE_WIDTH / 2 + FILL_TO_WIRE, FILL_SHORT, FILL_LONG)


def over_fills():
    return column("Metal3", WIRE_X["b"] - FILL_LONG / 2, FILL_LONG, FILL_SHORT)


def across_fills():
    """The same Metal2 fill beside the wire, turned across the routing direction"""
    return column("Metal2", WIRE_X["b"] + WIRE_WIDTH / 2 + FILL_TO_WIRE, FILL_LONG, FILL_SHORT)


def square_fills():
    """Metal2 squares of the widest fill, as the kit's limits allow, 0.42 um from the wire"""
    return column("Metal2", WIRE_X["b"] + WIRE_WIDTH / 2 + 0.42, FILL_LONG, FILL_LONG)


def ground_path(layer, x1, y1, x2, y2):
    if x2 - x1 >= y2 - y1:
        middle = (y1 + y2) / 2
        return f"{layer} {um(y2 - y1)} + SHAPE STRIPE ( {um(x1)} {um(middle)} ) ( {um(x2)} {um(middle)} )"
    middle = (x1 + x2) / 2
    return f"{layer} {um(x2 - x1)} + SHAPE STRIPE ( {um(middle)} {um(y1)} ) ( {um(middle)} {um(y2)} )"


def write_def(path, fills, ground=()):
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN fillcase ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {um(60)} {um(60)} ) ;",
        f"PINS {2 * len(WIRE_X) + 1} ;",
    ]
    for net, x in WIRE_X.items():
        for end, y in (("in", WIRE_Y[0]), ("out", WIRE_Y[1])):
            direction = "INPUT" if end == "in" else "OUTPUT"
            lines.append(f"- {net}_{end} + NET {net} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + FIXED ( {um(x)} {um(y)} ) N ;")
    lines.append("- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND")
    lines.append(f"  + LAYER Metal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( {um(55)} {um(5)} ) N ;")
    lines.append("END PINS")

    # Keep a ground stripe far from the wires, to which grounded fill can join
    lines.append("SPECIALNETS 1 ;")
    lines.append(f"- VSS ( PIN VSS ) + ROUTED Metal2 {um(2)} + SHAPE STRIPE ( {um(55)} {um(4)} ) ( {um(55)} {um(56)} )")
    for shape in ground:
        lines.append(f"  NEW {ground_path(*shape)}")
    lines.append("  + USE GROUND ;")
    lines.append("END SPECIALNETS")

    lines.append(f"NETS {len(WIRE_X)} ;")
    for net, x in WIRE_X.items():
        lines.append(f"- {net} ( PIN {net}_in ) ( PIN {net}_out ) + USE SIGNAL")
        lines.append(f"  + ROUTED Metal2 ( {um(x)} {um(WIRE_Y[0])} ) ( * {um(WIRE_Y[1])} ) ;")
    lines.append("END NETS")

    if fills:
        lines.append(f"FILLS {len(fills)} ;")
        for layer, x1, y1, x2, y2 in fills:
            lines.append(f"- LAYER {layer} RECT ( {um(x1)} {um(y1)} ) ( {um(x2)} {um(y2)} ) ;")
        lines.append("END FILLS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")
    print(f"make_case: {path} with {len(fills)} fill shapes and {len(ground)} ground shapes")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_def(folder / "none.def", [])
    write_def(folder / "beside.def", beside_fills())
    write_def(folder / "over.def", over_fills())
    write_def(folder / "across.def", across_fills())
    write_def(folder / "square.def", square_fills())

    # Draw the turned fill as ground wires directly, to show what the extractor
    # makes of such shapes without the cut into strips
    write_def(folder / "across_drawn_ground.def", [], across_fills())

if __name__ == "__main__":
    main()
