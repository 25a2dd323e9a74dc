#!/usr/bin/env python3
# Layer density of the block

import argparse
import fnmatch
import hashlib
import json
import re
import shlex
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# Layer, the purposes that count as material, the purpose cut out of it, and the
# kit's rule keys: global minimum, global maximum, window minimum, window maximum, window size
LAYERS = (
    ("Activ", ("drawing", "filler", "mask"), None, ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w")),
    ("GatPoly", ("drawing", "filler"), None, ("GFil_g", None, None, None, None)),
    ("Metal1", ("drawing", "filler"), "slit", ("M1_j", "M1_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal2", ("drawing", "filler"), "slit", ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal3", ("drawing", "filler"), "slit", ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal4", ("drawing", "filler"), "slit", ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("Metal5", ("drawing", "filler"), "slit", ("Mn_j", "Mn_k", "MFil_h", "MFil_k", "MFil_h_w")),
    ("TopMetal1", ("drawing", "filler"), "slit", ("TM1_c", "TM1_d", None, None, None)),
    ("TopMetal2", ("drawing", "filler"), "slit", ("TM2_c", "TM2_d", None, None, None)),
)

started = time.monotonic()


def say(text):
    print(f"density: [{time.monotonic() - started:6.1f} s] {text}", flush=True)


def fail(cause):
    print(f"density: FAIL ({cause})", flush=True)
    sys.exit(1)


def read_layer_numbers(path):
    numbers = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    for properties in root.iter("properties"):
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if "." in name and match:
            numbers[name] = (int(match.group(1)), int(match.group(2)))
    return numbers


def read_rules(paths):
    rules = {}
    for path in paths:
        try:
            rules.update(json.loads(Path(path).read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the density rules from {path}: {error}")
    return rules


def windows(outline, size):
    """Window boxes as the kit's density deck lays them: a grid stepped by half the
    window from the lower left, plus a last row and column that end on the outline."""
    step = size // 2

    def starts(low, high):
        if high - low <= size:
            return [low]
        positions = list(range(low, high - size + 1, step))
        if positions[-1] + size < high:
            positions.append(high - size)
        return positions

    return [db.Box(x, y, min(x + size, outline.right), min(y + size, outline.top))
            for y in starts(outline.bottom, outline.top)
            for x in starts(outline.left, outline.right)]


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


def limit_text(low, high):
    def number(value):
        return f"{100 * value:g}"

    if low is not None and high is not None:
        return f"{number(low)} to {number(high)}"
    if low is not None:
        return f"{number(low)} or more"
    if high is not None:
        return f"{number(high)} or less"
    return "none"


def shell_word(text):
    if shlex.quote(text) == text or any(character in text for character in '"$`\\'):
        return shlex.quote(text)
    return f'"{text}"'


def write_table(path, caption, rows, source):
    """The table as an RST list-table, headed by a comment that names its source."""
    header = ("Layer", "Global", "Lowest window", "Lowest at (um)", "Highest window", "Highest at (um)",
              "Over the SRAMs", "Elsewhere", "Kit, global", "Kit, window")
    lines = [".. " + source[0]]
    lines += ["   " + line for line in source[1:]]
    lines += ["", f".. list-table:: {caption}", "   :header-rows: 1",
              "   :widths: 12 8 9 11 9 11 9 9 11 11", ""]
    body = [(row["layer"], percent(row["global"]), percent(row["lowest"][0]), row["lowest"][1],
             percent(row["highest"][0]), row["highest"][1], percent(row["macros"]), percent(row["cells"]),
             limit_text(*row["global_limits"]), limit_text(*row["window_limits"])) for row in rows]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    try:
        Path(path).write_text("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--rules", required=True, nargs="+", help="the kit's DRC rule values (JSON), later files override")
    parser.add_argument("--macros", nargs="*", default=[], help="cell names (glob) of the macros, measured apart")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--report", help="write the table here too")
    parser.add_argument("--table", help="write the table here as an RST list-table")
    parser.add_argument("--caption", default="Layer density", help="title of the RST table")
    args = parser.parse_args()

    for path in [args.gds, args.layers] + args.rules:
        if not Path(path).is_file():
            fail(f"missing {path}")

    numbers = read_layer_numbers(args.layers)
    rules = read_rules(args.rules)

    # Read the layout
    say(f"reading {args.gds}")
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
    dbu = layout.dbu

    def region(name):
        if name not in numbers:
            fail(f"no layer {name} in {args.layers}")
        index = layout.find_layer(*numbers[name])
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    # Take the outline as the kit's deck does: prBoundary, else the seal ring, else the extent
    outline_source = "extent"
    outline = db.Region(top.bbox())
    for name in ("prBoundary.drawing", "EdgeSeal.boundary"):
        shapes = region(name)
        if not shapes.is_empty():
            outline, outline_source = shapes.merged(), name
            break
    outline_box = outline.bbox()
    outline_area = outline.area()
    if outline_area == 0:
        fail(f"top cell {top.name} of {args.gds} is empty")
    say(f"top cell {top.name}, outline from {outline_source}: {outline_box.width() * dbu:.2f} x "
        f"{outline_box.height() * dbu:.2f} um, {outline_area * dbu * dbu:,.1f} um2")

    # Find the macro footprints
    macros = db.Region()
    placed = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.macros):
            macros.insert(instance.bbox())
            placed += 1
    if args.macros and placed == 0:
        fail(f"no instance of {' '.join(args.macros)} in {top.name}")
    macros.merge()
    macros &= outline
    macro_area = macros.area()
    say(f"{placed} macros cover {macro_area * dbu * dbu:,.1f} um2 "
        f"({100 * macro_area / outline_area:.1f}% of the outline)")

    # Measure each layer
    rows = []
    for layer, purposes, cut, keys in LAYERS:
        material = db.Region()
        for purpose in purposes:
            if f"{layer}.{purpose}" in numbers:
                material += region(f"{layer}.{purpose}")
        if cut:
            material -= region(f"{layer}.{cut}")
        material.merge()
        material &= outline
        say(f"{layer}: {material.count()} merged polygons")

        limits = []
        for key in keys:
            if key is not None and key not in rules:
                fail(f"no rule {key} in {' '.join(args.rules)}")
            limits.append(None if key is None else float(rules[key]))
        global_min, global_max, window_min, window_max, window_size = limits

        # Windows of the kit's size, or of the metal windows' size where the layer has no window rule
        size_um = window_size or float(rules["MFil_h_w"])
        lowest = highest = None
        for box in windows(outline_box, int(round(size_um / dbu))):
            window_area = (outline & db.Region(box)).area()
            density = material.area(box) / window_area
            corner = f"({box.left * dbu:.0f}, {box.bottom * dbu:.0f})"
            if lowest is None or density < lowest[0]:
                lowest = (density, corner)
            if highest is None or density > highest[0]:
                highest = (density, corner)

        total = material.area()
        over_macros = (material & macros).area() if macro_area else 0
        row = {
            "layer": layer,
            "global": total / outline_area,
            "lowest": lowest,
            "highest": highest,
            "macros": over_macros / macro_area if macro_area else None,
            "cells": (total - over_macros) / (outline_area - macro_area),
            "global_limits": (global_min, global_max),
            "window_limits": (window_min, window_max) if window_size else (None, None),
            "window": size_um,
        }
        rows.append(row)
        say(f"{layer}: global {percent(row['global'])}%, windows {percent(lowest[0])}% to {percent(highest[0])}%")

    # Print the table
    lines = [
        f"Layer density of {top.name} in {args.gds}",
        f"outline {outline_box.width() * dbu:.2f} x {outline_box.height() * dbu:.2f} um from {outline_source}, "
        f"windows {rows[0]['window']:.0f} um stepped by half, macros {percent(macro_area / outline_area)}% of the outline",
        "",
        f"{'layer':<10} {'global':>7} {'lowest window':>22} {'highest window':>22} {'macros':>7} {'cells':>7} "
        f"{'global limits':>14} {'window limits':>14}",
    ]
    for row in rows:
        lowest, highest = row["lowest"], row["highest"]
        global_limits = f"{percent(row['global_limits'][0])} to {percent(row['global_limits'][1])}"
        window_limits = f"{percent(row['window_limits'][0])} to {percent(row['window_limits'][1])}"
        lines.append(
            f"{row['layer']:<10} {percent(row['global']):>7} {percent(lowest[0]) + ' at ' + lowest[1]:>22} "
            f"{percent(highest[0]) + ' at ' + highest[1]:>22} {percent(row['macros']):>7} {percent(row['cells']):>7} "
            f"{global_limits:>14} {window_limits:>14}")

    # Name the rules that the block misses alone
    misses = []
    for row in rows:
        global_min, global_max = row["global_limits"]
        window_min, window_max = row["window_limits"]
        if global_min is not None and row["global"] < global_min:
            short = (global_min - row["global"]) * outline_area * dbu * dbu
            misses.append(f"{row['layer']} global under {percent(global_min)}% ({short:,.0f} um2 short)")
        if global_max is not None and row["global"] > global_max:
            misses.append(f"{row['layer']} global over {percent(global_max)}%")
        if window_min is not None and row["lowest"][0] < window_min:
            misses.append(f"{row['layer']} window under {percent(window_min)}%")
        if window_max is not None and row["highest"][0] > window_max:
            misses.append(f"{row['layer']} window over {percent(window_max)}%")
    lines += ["", "density in percent; a window is named by its lower left corner (um)",
              f"outside the kit's limits without fill: {', '.join(misses) if misses else 'none'}"]

    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
        say(f"table written to {args.report}")

    # Write the RST table, headed by the layout and the command that made it
    if args.table:
        digest = hashlib.sha256(Path(args.gds).read_bytes()).hexdigest()
        source = [
            "Generated by scripts/density.py, which make density runs with DENSITY_TABLE set. Do not edit.",
            f"Layout: {args.gds}, top cell {top.name},",
            f"sha256 {digest}.",
            f"Outline {outline_box.width() * dbu:.2f} x {outline_box.height() * dbu:.2f} um from {outline_source}, "
            f"windows of {rows[0]['window']:.0f} um stepped by half, density in percent of the area.",
            "Command:",
        ]

        # Break the command between arguments, so that it can be pasted into a shell
        command = [""]
        for word in ["scripts/density.py"] + [shell_word(argument) for argument in sys.argv[1:]]:
            if command[-1] and len(command[-1]) + len(word) > 92:
                command.append("")
            command[-1] = f"{command[-1]} {word}".lstrip()
        source += ["  " + line + " \\" for line in command[:-1]] + ["  " + command[-1]]
        write_table(args.table, args.caption, rows, source)
        say(f"RST table written to {args.table}")
    say("done")


if __name__ == "__main__":
    main()
