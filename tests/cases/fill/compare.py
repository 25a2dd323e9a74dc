#!/usr/bin/env python3
# Fill extraction case, capacitance of the middle wire

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"fill_case: FAIL ({message})")
    sys.exit(1)


def net_caps(path, net):
    """Total capacitance of a net and the part of it that couples to other nets, in fF."""
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(PF|FF)", text, re.M)
    if not unit:
        fail(f"no *C_UNIT in {path}")
    scale = float(unit.group(1)) * (1000.0 if unit.group(2) == "PF" else 1.0)
    names = dict(re.findall(r"^\*(\d+)\s+(\S+)$", text, re.M))
    for block in re.finditer(r"^\*D_NET\s+(\S+)\s+([\d.eE+-]+)(.*?)^\*END", text, re.M | re.S):
        name = block.group(1)
        if names.get(name.lstrip("*"), name) != net:
            continue
        body = block.group(3)
        section = re.search(r"^\*CAP\s*$(.*?)(^\*RES|\Z)", body, re.M | re.S)
        coupled = 0.0
        for line in (section.group(1).splitlines() if section else []):
            fields = line.split()
            if len(fields) == 4:
                coupled += float(fields[3])
        return float(block.group(2)) * scale, coupled * scale
    fail(f"no net {net} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--net", default="b")
    parser.add_argument("--cases", nargs="+", default=["none", "beside", "beside_ground", "over", "over_ground"])
    parser.add_argument("--report")
    args = parser.parse_args()

    folder = Path(args.folder)
    caps = {case: net_caps(folder / f"{case}.spef", args.net) for case in args.cases}
    base, _ = caps[args.cases[0]]
    if base <= 0:
        fail(f"net {args.net} has no capacitance in case {args.cases[0]}")

    lines = [f"{'case':20s} {'total fF':>10s} {'coupled fF':>11s} {'change':>8s}"]
    for case, (total, coupled) in caps.items():
        lines.append(f"{case:20s} {total:10.4f} {coupled:11.4f} {100 * (total - base) / base:+7.2f}%")

    # Say for each case whether the extractor saw its added metal
    for case in args.cases[1:]:
        change = caps[case][0] - base
        seen = "counted" if abs(change) > 1e-4 * base else "not counted"
        lines.append(f"{case}: {seen} ({change:+.4f} fF)")
    for line in lines:
        print(f"fill_case: {line}")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
