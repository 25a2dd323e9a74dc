#!/usr/bin/env python3
# Placed cells by class

import argparse
import collections
import re
import sys

CLASSES = (
    ("fill", r"_fill_|_decap_"),
    ("SRAM", r"^RM_"),
    ("register", r"_sdf|_dfr|_dff|_dll"),
    ("clock gate", r"_slgcp_|_lgcp_"),
    ("tie", r"_tie"),
    ("antenna diode", r"_antenna"),
    ("inverter", r"_inv_"),
    ("buffer and delay", r"_buf_|_dlygate|_dly"),
    ("AOI22", r"_a22oi_"),
    ("other logic", r"."),
)


def classify(master):
    for name, pattern in CLASSES:
        if re.search(pattern, master):
            return name
    raise ValueError(master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    # Read the COMPONENTS section
    counts = collections.Counter()
    inside = False
    declared = None
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if match:
                counts[classify(match.group(2))] += 1
    total = sum(counts.values())
    if declared is None or total != declared:
        print("cell_classes: FAIL, %s cells declared, %d read" % (declared, total))
        return 1

    # Print the classes, fill apart
    placed = total - counts["fill"]
    print("%-18s %7s %6s" % ("class", "cells", "share"))
    for name, _ in CLASSES:
        if name != "fill" and counts[name]:
            print("%-18s %7d %5.1f%%" % (name, counts[name], 100.0 * counts[name] / placed))
    print("%-18s %7d" % ("standard cells", placed - counts["SRAM"]))
    print("%-18s %7d" % ("fill cells", counts["fill"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
