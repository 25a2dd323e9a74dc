#!/usr/bin/env python3
# Power by unit and by class

import argparse
import collections
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^sg13g2_(s?dfrbpq?|sdfbbp|dl[lh]r?q)_")
UNITS = ("u_delay", "u_preamble", "u_iq_filter", "u_derotator", "u_fft", "u_equalizer", "u_reorder", "u_cmd")
UNIT_NAMES = {
    "u_delay": "delay line",
    "u_preamble": "estimator",
    "u_iq_filter": "filter",
    "u_derotator": "derotator",
    "u_fft": "FFT",
    "u_equalizer": "equalizer",
    "u_reorder": "reorder",
    "u_cmd": "command handler",
    "wrappers": "SRAM wrappers, BIST, reset",
    "clock": "clock tree and gates",
    "repair": "repair and port buffers",
    "other": "no unit reached",
}
CLASSES = ("clock", "register", "combinational", "sram", "leakage")
CLASS_NAMES = {
    "clock": "clock tree and gates",
    "register": "registers",
    "combinational": "combinational logic",
    "sram": "SRAMs",
    "leakage": "leakage (all cells)",
}


def fail(cause):
    print(f"power_breakdown: FAIL ({cause})", flush=True)
    sys.exit(1)


def read_power(path):
    """Each instance's cell and power in W: internal, switching, leakage."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path} starts with {header}, not {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} has a field that is not a number")
            rows[fields[0].replace("\\", "")] = (fields[1], values)
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_classes(path):
    """Class and unit of each standard cell, as the layout picture assigns them."""
    classes = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number} is not 'cell class unit'")
            classes[fields[0].replace("\\", "")] = (fields[1], fields[2])
    return classes


def register_group(name):
    """Register bank of a flop: its name without bit indices and synthesis suffixes."""
    name = name.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instance power table")
    parser.add_argument("--classes", required=True, help="cell classes of the layout picture")
    parser.add_argument("--label", default="", help="name of the figure, for the report")
    parser.add_argument("--groups", type=int, default=25, help="register banks to list")
    parser.add_argument("--report", help="write the tables here too")
    args = parser.parse_args()
    for path in (args.power, args.classes):
        if not Path(path).is_file():
            fail(f"missing {path}")

    rows = read_power(args.power)
    classes = read_classes(args.classes)

    # Sort every instance into a unit and a class
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_class = collections.defaultdict(float)
    groups = collections.defaultdict(lambda: [0, 0.0])
    unplaced = []
    total = 0.0
    for instance, (cell, (internal, switching, leakage, power)) in rows.items():
        total += power
        dynamic = internal + switching
        if cell.startswith("RM_"):
            unit, kind = "sram:" + instance.split(".")[0], "sram"
        elif re.search(r"_(fill|decap)_", cell):
            unit, kind = "other", "combinational"
        elif instance not in classes:
            unplaced.append(instance)
            continue
        else:
            picture_class, picture_unit = classes[instance]
            if picture_class == "clock":
                unit, kind = "clock", "clock"
            else:
                unit = picture_class
                kind = "register" if REGISTER.match(cell) else "combinational"
        if kind == "register":
            group = groups[register_group(instance)]
            group[0] += 1
            group[1] += power
        by_unit[unit][kind] += dynamic
        by_unit[unit]["leakage"] += leakage
        by_class[kind] += dynamic
        by_class["leakage"] += leakage
    if unplaced:
        fail(f"{len(unplaced)} instances have no class in {args.classes}, such as {unplaced[0]}")

    lines = []
    title = f"Power {args.label}".rstrip()
    lines.append(f"{title}: {total * 1e3:.3f} mW over {len(rows)} instances")
    lines.append("")
    lines.append("By class (mW)")
    for kind in CLASSES:
        lines.append(f"  {CLASS_NAMES[kind]:<28} {by_class[kind] * 1e3:8.3f}")
    lines.append("")
    lines.append("By unit (mW): " + " ".join(f"{kind:>13}" for kind in CLASSES) + "         total")
    order = [unit for unit in list(UNITS) + ["wrappers", "clock", "repair", "other"] if unit in by_unit]
    order += sorted(unit for unit in by_unit if unit not in order)
    for unit in order:
        values = by_unit[unit]
        name = UNIT_NAMES.get(unit, unit.replace("sram:", "SRAM "))
        lines.append(f"  {name:<28} " + " ".join(f"{values[kind] * 1e3:13.3f}" for kind in CLASSES)
                     + f" {sum(values.values()) * 1e3:13.3f}")
    lines.append("")
    lines.append(f"Register banks by power, first {args.groups} (mW, flops)")
    for name, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        lines.append(f"  {name:<52} {power * 1e3:8.3f} {count:5d}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")


if __name__ == "__main__":
    main()
