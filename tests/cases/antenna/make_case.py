#!/usr/bin/env python3
# Antenna self-test layout

import argparse

import klayout.db as db

# GDS numbers of the layers that the kit's antenna deck reads
LAYERS = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Via1": (19, 0),
    "Metal2": (10, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}

RUN_UM = 100.0
WIRE_UM = 0.2


def add_box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def add_cut(cell, layout, layer, x, y, size):
    add_box(cell, layout, layer, x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def add_gate(cell, layout):
    """One n-channel gate of 0.13 x 1.0 um, its poly contacted on field oxide, and a
    Metal1 run and a Metal2 run of 100 x 0.2 um each: 20 um2 a layer, a ratio of
    about 160 after Metal1 and 320 after Metal2. Return the far end of the Metal2 run."""
    add_box(cell, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    add_box(cell, layout, "GatPoly", 0.435, -0.3, 0.565, 1.3)
    add_box(cell, layout, "GatPoly", 0.3, 1.3, 0.7, 1.9)
    add_cut(cell, layout, "Cont", 0.5, 1.6, 0.16)
    add_box(cell, layout, "Metal1", 0.3, 1.4, 0.7, 1.8)
    add_box(cell, layout, "Metal1", 0.5, 1.5, 0.5 + RUN_UM, 1.5 + WIRE_UM)
    add_box(cell, layout, "Metal1", 0.3 + RUN_UM, 1.4, 0.7 + RUN_UM, 1.8)
    add_cut(cell, layout, "Via1", 0.5 + RUN_UM, 1.6, 0.19)
    add_box(cell, layout, "Metal2", 0.3 + RUN_UM, 1.4, 0.7 + RUN_UM, 1.8)
    add_box(cell, layout, "Metal2", 0.5 + RUN_UM, 1.5, 0.5 + 2 * RUN_UM, 1.5 + WIRE_UM)
    add_box(cell, layout, "Metal2", 0.3 + 2 * RUN_UM, 1.4, 0.7 + 2 * RUN_UM, 1.8)
    return 0.5 + 2 * RUN_UM, 1.6


def add_diode(cell, layout, x, y):
    """An n+ diffusion of 1 um2 at (x, y), contacted up to a Metal2 pad."""
    add_box(cell, layout, "Activ", x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    add_cut(cell, layout, "Cont", x, y, 0.16)
    add_box(cell, layout, "Metal1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    add_cut(cell, layout, "Via1", x, y, 0.19)
    add_box(cell, layout, "Metal2", x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001

    # Write the gate with no diode at all
    bare = layout.create_cell("bare_gate")
    add_gate(bare, layout)

    # Write the gate whose diode only Metal3 joins, after both runs
    late = layout.create_cell("late_diode")
    end_x, end_y = add_gate(late, layout)
    diode_x, diode_y = end_x + 3.0, end_y - 1.5
    add_diode(late, layout, diode_x, diode_y)
    add_cut(late, layout, "Via2", end_x, end_y, 0.19)
    add_cut(late, layout, "Via2", diode_x, diode_y, 0.19)
    add_box(late, layout, "Metal3", end_x - 0.2, diode_y - 0.2, end_x + 0.2, end_y + 0.2)
    add_box(late, layout, "Metal3", end_x - 0.2, diode_y - 0.2, diode_x + 0.2, diode_y + 0.2)

    # Write the gate whose diode its own Metal1 joins
    guarded = layout.create_cell("guarded_gate")
    add_gate(guarded, layout)
    add_diode(guarded, layout, 2.0, 1.6)
    add_box(guarded, layout, "Metal1", 0.5, 1.5, 2.0, 1.5 + WIRE_UM)

    layout.write(args.gds)
    print(f"make_case: bare_gate, late_diode and guarded_gate written to {args.gds}")


if __name__ == "__main__":
    main()
