#!/usr/bin/env python3
# Bench run on a netlist: result and figure

import argparse
import re
import sys
import time
import tomllib
from pathlib import Path


def goal_bounds(path, figure):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == f"bench_{figure}":
            return goal.get("min"), goal.get("max")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--figure", required=True, help="name of the FIGURE line that the run must print")
    parser.add_argument("--goal", help="limits file whose goal on bench_FIGURE the figure must meet")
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

    # show the bench's own verdicts, notes and figures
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
    try:
        value = float(figures[-1][2])
    except (IndexError, ValueError):
        fail(f"cannot read the figure in: {' '.join(figures[-1])}")

    # hold the figure to its sign-off goal
    if args.goal:
        bounds = goal_bounds(args.goal, args.figure)
        if bounds is None:
            fail(f"{args.goal} has no goal on bench_{args.figure}")
        low, high = bounds
        if low is not None and value < low:
            fail(f"BENCH PASS, but {args.figure} {value:.2f} is below the goal of {low} in {args.goal}")
        if high is not None and value > high:
            fail(f"BENCH PASS, but {args.figure} {value:.2f} is above the goal of {high} in {args.goal}")
    print(f"{args.label}: PASS ({args.figure} {value:.2f} in {seconds:.1f} s)")


if __name__ == "__main__":
    main()
