#!/usr/bin/env python3
# Cell types of control logic

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def fail(cause):
    print(f"control_cells: FAIL ({cause})")
    sys.exit(1)


def read_liberty(path):
    """Output pins of every cell, and whether it holds state."""
    text = Path(path).read_text(errors="replace")
    cells = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        outputs = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?output", body, re.S))
        stateful = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body, re.M))
        area = re.search(r"\barea\s*:\s*([\d.]+)", body)
        cells[name] = (outputs, stateful, float(area.group(1)) if area else 0.0)
    return cells


def read_netlist(path):
    """Master, name and pin connections of every instance of a flat netlist."""
    text = Path(path).read_text(errors="replace")
    instances = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S)}
        instances.append((master, name.lstrip("\\"), pins))
    return instances


def family(master):
    return re.sub(r"^sg13g2_", "", re.sub(r"_\d+$", "", master))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist")
    parser.add_argument("--liberty", required=True, help="the cell library's Liberty file")
    parser.add_argument("--regions", required=True, help="control registers by region: name and expression a line")
    args = parser.parse_args()
    for path in (args.netlist, args.liberty, args.regions):
        if not Path(path).is_file():
            fail(f"missing {path}")

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    if not instances:
        fail(f"no instance in {args.netlist}")
    regions = []
    for line in Path(args.regions).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2:
            fail(f"cannot read the line '{line}' of {args.regions}")
        regions.append((fields[0], re.compile(fields[1])))
    if not regions:
        fail(f"no region in {args.regions}")
    print(f"control_cells: {len(instances)} instances in {args.netlist}, {len(library)} cells in {args.liberty}")

    # Label every register and macro by its region, and find each net's driver and loads
    label = {}
    driver = {}
    loads = {}
    for index, (master, name, pins) in enumerate(instances):
        outputs, stateful, _ = library.get(master, (set(), True, 0.0))
        if master not in library or stateful:
            label[index] = next((region for region, pattern in regions if pattern.search(name)), "other")
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs:
                driver[net] = index
            else:
                loads.setdefault(net, []).append(index)
    registers = {region: Counter() for region, _ in regions}
    for index, region in label.items():
        if region in registers:
            registers[region][family(instances[index][0])] += 1
    if any(not counts for counts in registers.values()):
        empty = [region for region, counts in registers.items() if not counts]
        fail(f"no register matches region {', '.join(empty)}")

    # Gather the regions that each gate's output reaches before a register or a port
    reach = {}

    def reached(index):
        if index in reach:
            return reach[index]
        reach[index] = frozenset(["other"])
        found = set()
        master, _, pins = instances[index]
        outputs = library[master][0]
        for pin, net in pins.items():
            if pin not in outputs:
                continue
            if net not in loads:
                found.add("other")
            for load in loads.get(net, []):
                found |= {label[load]} if load in label else reached(load)
        reach[index] = frozenset(found)
        return reach[index]

    sys.setrecursionlimit(100000)
    gates = {region: Counter() for region, _ in regions}
    areas = Counter()
    for index, (master, _, _) in enumerate(instances):
        if index in label:
            continue
        regions_reached = reached(index)
        if len(regions_reached) == 1:
            region = next(iter(regions_reached))
            if region in gates:
                gates[region][family(master)] += 1
                areas[region] += library[master][2]

    # Table: gates that feed only one region's registers, then the registers
    names = [region for region, _ in regions]
    kinds = sorted(set().union(*gates.values()), key=lambda kind: -sum(gates[region][kind] for region in names))
    print("control_cells: gates whose every path ends at one region's registers")
    print("control_cells: " + f"{'cell':10}" + "".join(f"{region:>12}" for region in names) + f"{'all':>8}{'share':>8}")
    total = sum(sum(gates[region].values()) for region in names)
    for kind in kinds:
        counts = [gates[region][kind] for region in names]
        print("control_cells: " + f"{kind:10}" + "".join(f"{count:>12}" for count in counts)
              + f"{sum(counts):>8}{100.0 * sum(counts) / total:>7.1f}%")
    print("control_cells: " + f"{'gates':10}" + "".join(f"{sum(gates[region].values()):>12}" for region in names)
          + f"{total:>8}")
    print("control_cells: " + f"{'area um2':10}" + "".join(f"{areas[region]:>12.0f}" for region in names))
    for region in names:
        listed = ", ".join(f"{count} {kind}" for kind, count in registers[region].most_common())
        print(f"control_cells: {region} registers: {listed}")
    print("control_cells: done")


if __name__ == "__main__":
    main()
