#!/usr/bin/env python3
# Core utilization

import argparse
import re
import sys
from pathlib import Path


def fail(cause):
    print(f"check_utilization: FAIL ({cause})")
    sys.exit(1)


def read_lefs(paths):
    """Size and class of every macro and site."""
    macros = {}
    sites = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for kind, name, body in re.findall(r"^[ \t]*(MACRO|SITE)[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\2[ \t]*$", text,
                                     re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            klass = re.search(r"\bCLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            entry = (float(size.group(1)), float(size.group(2)), klass.group(1) if klass else "")
            (macros if kind == "MACRO" else sites)[name] = entry
    return macros, sites


def read_components(text, path):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"COMPONENTS of {path} declares {section.group(1)} but lists {len(components)}")
    return [(name.replace("\\", ""), master) for name, master in components]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, nargs="+", help="technology, cell and macro LEF files")
    parser.add_argument("--target", type=float, help="highest utilization allowed, in percent")
    parser.add_argument("--pending", help="pending list that may name the miss")
    parser.add_argument("--item", default="start-utilization", help="the miss's name on the pending list")
    parser.add_argument("--spares", help="placed DEF whose spare cells (spare_*) count at the start too")
    args = parser.parse_args()

    for path in [args.def_file] + args.lefs + ([args.spares] if args.spares else []):
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Read the views
    macros, sites = read_lefs(args.lefs)
    print(f"check_utilization: {len(macros)} cell views and {len(sites)} sites from {len(args.lefs)} LEF files")
    print(f"check_utilization: reading {args.def_file}")
    text = Path(args.def_file).read_text(errors="replace")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail("no UNITS in the DEF")
    scale = float(units.group(1))

    # Die outline, from its rectangle or the bounding box of its polygon
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        fail("no DIEAREA in the DEF")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) < 2:
        fail("DIEAREA has fewer than two points")
    die_box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    # Core outline: the bounding box of the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)
    if not rows:
        fail("no ROW in the DEF, so no core outline")
    core_box = None
    for site, x, y, _, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        width, height, _ = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x or 0) / scale + width
        y1 = y0 + (int(count_y) - 1) * int(step_y or 0) / scale + height
        box = (x0, y0, x1, y1)
        core_box = box if core_box is None else (min(core_box[0], x0), min(core_box[1], y0),
                                                 max(core_box[2], x1), max(core_box[3], y1))

    # Components by kind
    components = read_components(text, args.def_file)

    # Spare cells go in after global placement, so a start layout lacks them:
    # take them from the placed layout, each one once
    spares = []
    if args.spares:
        print(f"check_utilization: reading the spare cells of {args.spares}")
        names = {name for name, _ in components}
        spares = [(name, master) for name, master in read_components(Path(args.spares).read_text(errors="replace"),
                                                                    args.spares)
                  if name.startswith("spare_") and name not in names]
        if not spares and not any(name.startswith("spare_") for name in names):
            fail(f"no spare cell (spare_*) in {args.spares}")
        components += spares
    totals = {"standard cells": [0, 0.0], "macros": [0, 0.0], "fill and decap": [0, 0.0]}
    unknown = {}
    for name, master in components:
        if master not in macros:
            unknown.setdefault(master, name)
            continue
        width, height, klass = macros[master]
        if klass.startswith("BLOCK"):
            kind = "macros"
        elif klass == "CORE SPACER":
            kind = "fill and decap"
        else:
            kind = "standard cells"
        totals[kind][0] += 1
        totals[kind][1] += width * height
    if unknown:
        master, name = next(iter(unknown.items()))
        fail(f"{len(unknown)} cell type(s) in no LEF, first {master} ({name})")

    # Report
    def outline(label, box):
        width, height = box[2] - box[0], box[3] - box[1]
        print(f"check_utilization: {label:5} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, "
              f"{width:.2f} x {height:.2f} um, {width * height:.1f} um2")
        return width * height

    die_area = outline("die", die_box)
    core_area = outline("core", core_box)
    for kind, (count, area) in totals.items():
        print(f"check_utilization: {kind}: {count} instances, {area:.1f} um2")
    spare_area = sum(macros[master][0] * macros[master][1] for _, master in spares)
    if args.spares:
        print(f"check_utilization: of the standard cells, {len(spares)} spare cells from {args.spares}, "
              f"{spare_area:.1f} um2")
    used = totals["standard cells"][1] + totals["macros"][1]
    if core_area <= 0 or die_area <= 0:
        fail("empty die or core outline")
    utilization = 100.0 * used / core_area
    text = f"core utilization {utilization:.2f}%, standard cells and macros over the core; fill and decap left out"
    if spares:
        text = f"core utilization {utilization:.2f}% with {len(spares)} spare cells, standard cells and macros " \
               f"over the core; fill and decap left out"
    if args.target is None:
        print(f"check_utilization: measured ({text}; no target at this stage)")
        return
    if utilization <= args.target:
        print(f"check_utilization: PASS ({text}; target at most {args.target:.2f}%)")
        return
    listed = False
    if args.pending:
        if not Path(args.pending).is_file():
            fail(f"missing {args.pending}")
        listed = any(line.split()[:1] == [args.item] for line in Path(args.pending).read_text().splitlines())
    if listed:
        print(f"check_utilization: listed miss ({text}; over the {args.target:.2f}% target, "
              f"listed in {args.pending} as {args.item})")
        return
    fail(f"miss, {text}; over the {args.target:.2f}% target and not listed as {args.item}")


if __name__ == "__main__":
    main()
