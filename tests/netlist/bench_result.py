#!/usr/bin/env python3
# Bench run on a netlist: result and figure

import argparse
import re
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", required=True, help="name of the FIGURE line that the run must print")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--started", type=float, required=True, help="start of the run, seconds since the epoch")
    parser.add_argument("--label", default="bench")
    args = parser.parse_args()

    def fail(cause):
        print(f"{args.label}: FAIL ({cause})")
        sys.exit(1)

    seconds = time.time() - args.started
    path = Path(args.log)
    if not path.is_file():
        fail(f"no log {path}")
    lines = path.read_text(errors="replace").splitlines()

    # Show the bench's own verdicts, notes and figures
    for line in lines:
        if re.match(r"\s*(BENCH |FIGURE |then:|\[\s*\d+\])", line) or "error" in line.lower():
            print(f"{args.label}:   {line.strip()}")
    print(f"{args.label}: simulator exit {args.status}, {seconds:.1f} s wall time, {len(lines)} log lines")

    figures = [line.split() for line in lines if line.startswith(f"FIGURE {args.figure} ")]
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    if failed:
        fail(failed[0].strip())
    if args.status != 0:
        fail(f"simulator exit {args.status}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        fail("no BENCH PASS line")
    if not figures:
        fail(f"no FIGURE {args.figure} line")
    print(f"{args.label}: PASS ({' '.join(figures[-1][1:])} in {seconds:.1f} s)")


if __name__ == "__main__":
    main()
