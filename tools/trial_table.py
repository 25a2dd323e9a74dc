#!/usr/bin/env python3
"""Trial synthesis table for IQ_TAPS."""

import argparse
import re
import sys
from pathlib import Path

TARGET_CELLS = 31000


def synthesis_figures(folder):
    """Cells, registers and area from a synthesis folder, macros left out."""
    log = (folder / "synth.log").read_text()
    note = re.search(r"FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+)", log)
    if not note:
        raise SystemExit(f"trial_table: no FLOW-040 note in {folder}/synth.log")
    macros = macro_area = 0
    for line in (folder / "cell_usage.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2].startswith("RM_IHPSG13"):
            macros += int(fields[0])
            macro_area += float(fields[1])
    cells, registers, area = int(note.group(1)), int(note.group(2)), float(note.group(3))
    return cells - macros, registers, area - macro_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--placed", help="placement summary of the IQ_TAPS=4 run, for the growth")
    parser.add_argument("--growth-taps", type=int, default=4)
    args = parser.parse_args()

    rows = {}
    for folder in map(Path, args.folders):
        taps = int(re.search(r"taps_(\d+)", folder.name).group(1))
        rows[taps] = synthesis_figures(folder)
        print(f"trial_table: IQ_TAPS={taps}: {rows[taps][0]} cells, {rows[taps][1]} registers, {rows[taps][2]:.0f} um2")

    growth = None
    if args.placed and Path(args.placed).exists():
        placed = re.search(r"placed cells (\d+)", Path(args.placed).read_text())
        if placed and args.growth_taps in rows:
            growth = int(placed.group(1)) / rows[args.growth_taps][0]
            print(f"trial_table: growth at placement {growth:.3f} (IQ_TAPS={args.growth_taps})")
    if growth is None:
        print("trial_table: no placed run to measure the growth; placed estimates left out")

    rule = "=======  =================  =========  ============  ======================="
    print()
    print(rule)
    print("IQ_TAPS  Synthesized cells  Registers  Area (um2)    Placed cells (estimate)")
    print(rule)
    for taps in sorted(rows):
        cells, registers, area = rows[taps]
        estimate = f"{cells * growth:,.0f}" if growth else "-"
        print(f"{taps:<7}  {cells:<17,}  {registers:<9,}  {area:<12,.0f}  {estimate}")
    print(rule)
    if growth:
        best = min(rows, key=lambda t: abs(rows[t][0] * growth - TARGET_CELLS))
        print(f"\ntrial_table: IQ_TAPS={best} comes nearest {TARGET_CELLS:,} placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
