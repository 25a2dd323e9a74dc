#!/usr/bin/env python3
# Verdict of the listening-power check

import argparse
import re
import sys
from pathlib import Path

CHECK = "listen-power"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_KEYS = ("period_ns", "vcd", "scope", "vcd_pins", "pins", "annotated", "origins", "differing",
                 "clock_transitions", "clock_density", "clock_duty", "clock_rises_per_period")

# The clock read from the VCD must rise once a period within this share, and its
# duty, which the reader prints with two decimals, must read 0.50
RISE_TOLERANCE = 1e-3
DUTY_TOLERANCE = 0.005

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
GROUP_ROW = re.compile(rf"^(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})%$")
SHARE_ROW = re.compile(rf"^({NUMBER})%\s+({NUMBER})%\s+({NUMBER})%$")


def fail(cause):
    print(f"{CHECK}: FAIL ({cause})", flush=True)
    sys.exit(1)


def read_power_report(path):
    """Groups and total of the power report, in W; every line must be understood."""
    groups = {}
    total = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or set(text) == {"-"}:
            continue
        if text.split() == ["Group", "Internal", "Switching", "Leakage", "Total"]:
            continue
        if text.split() == ["Power", "Power", "Power", "Power", "(Watts)"]:
            continue
        if SHARE_ROW.match(text):
            continue
        match = GROUP_ROW.match(text)
        if not match:
            fail(f"{path}:{number} not understood: {text}")
        name = match.group(1)
        values = [float(match.group(index)) for index in range(2, 6)]
        if name == "Total":
            total = values
        elif name in GROUPS:
            groups[name] = values
        else:
            fail(f"{path}:{number} names an unknown group {name}")
    if total is None:
        fail(f"no Total row in {path}")
    absent = [name for name in GROUPS if name not in groups]
    if absent:
        fail(f"{path} lacks the groups {', '.join(absent)}")
    summed = sum(values[3] for values in groups.values())
    if abs(summed - total[3]) > 1e-4 * max(total[3], 1e-12):
        fail(f"the groups of {path} add up to {summed:.6e} W, not the total {total[3]:.6e} W")
    return groups, total


def read_instances(path):
    """Rows and summed power of the instance table."""
    rows = 0
    summed = 0.0
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} starts with {header}, not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number} has a power that is not a number")
            summed += values[3]
            rows += 1
    if rows == 0:
        fail(f"no instances in {path}")
    return rows, summed


def read_activity(path):
    """The power script's account of the annotation and of the clock."""
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key not in ACTIVITY_KEYS or not value:
            fail(f"{path}:{number} not understood: {line}")
        values[key] = value
    absent = [key for key in ACTIVITY_KEYS if key not in values]
    if absent:
        fail(f"{path} lacks {', '.join(absent)}")
    try:
        for key in ("period_ns", "vcd_pins", "pins", "annotated", "differing", "clock_transitions", "clock_density",
                    "clock_duty", "clock_rises_per_period"):
            values[key] = float(values[key])
    except ValueError:
        fail(f"{path}: {key} is not a number")
    return values


def pending_rows(path):
    """First words of the rows of the pending list."""
    if not path:
        return set()
    if not Path(path).is_file():
        fail(f"missing {path}")
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="output folder of the power script")
    parser.add_argument("--aim-mw", default="", help="listening power that the block must not exceed")
    parser.add_argument("--pending", default="", help="list of open items that may name the check")
    parser.add_argument("--min-annotated", type=float, default=95.0, help="percent of pins annotated from the VCD")
    args = parser.parse_args()
    folder = Path(args.folder)
    for name in ("power.rpt", "instances.tsv", "activity.txt"):
        if not (folder / name).is_file():
            fail(f"missing {folder / name}")

    # Annotation from the simulation, clock pins included
    activity = read_activity(folder / "activity.txt")
    share = 100.0 * activity["annotated"] / activity["pins"] if activity["pins"] else 0.0
    print(f"{CHECK}: {activity['annotated']:.0f} of {activity['pins']:.0f} pins annotated from {activity['vcd']}"
          f" under {activity['scope']} ({share:.3f}%)")
    print(f"{CHECK}: activity the power engine used, by origin: {activity['origins']}")
    if share < args.min_annotated:
        fail(f"{share:.1f}% of the pins annotated from the simulation, at least {args.min_annotated:.0f}% needed")

    # The VCD's span must be the clock's own window
    rises = activity["clock_rises_per_period"]
    print(f"{CHECK}: clk in the VCD: {activity['clock_transitions']:.0f} transitions, {rises:.6f} rises a period"
          f" of {activity['period_ns']:.3f} ns, duty {activity['clock_duty']:.2f}")
    if abs(rises - 1.0) > RISE_TOLERANCE or abs(activity["clock_duty"] - 0.5) > DUTY_TOLERANCE:
        fail(f"clk rises {rises:.4f} times a period at duty {activity['clock_duty']:.2f} in the VCD,"
             " so the VCD does not span the window alone")

    # The engine keeps a clock pin's activity from the SDC, which must agree with the simulation
    if activity["differing"]:
        fail(f"{activity['differing']:.0f} annotated pins where the power engine's activity differs from the VCD,"
             f" listed in {folder / 'differing.txt'}")

    # Total, and the instance table that must add up to it
    groups, total = read_power_report(folder / "power.rpt")
    rows, summed = read_instances(folder / "instances.tsv")
    if abs(summed - total[3]) > 1e-3 * max(total[3], 1e-12):
        fail(f"the instance table adds up to {summed:.6e} W, the report gives {total[3]:.6e} W")
    total_mw = total[3] * 1e3
    print(f"{CHECK}: {total_mw:.3f} mW: " + ", ".join(f"{name.lower()} {groups[name][3] * 1e3:.3f}" for name in GROUPS)
          + f"; {rows} instances in {folder / 'instances.tsv'}")

    # Against the aim
    try:
        aim = float(args.aim_mw)
    except ValueError:
        fail(f"no aim given (LISTEN_AIM_MW is '{args.aim_mw}')")
    figure = f"{total_mw:.3f} mW, aim at most {aim:.3f} mW"
    if total_mw <= aim:
        print(f"{CHECK}: PASS ({figure})")
    elif CHECK in pending_rows(args.pending):
        print(f"{CHECK}: MISS, listed in {args.pending} ({figure})")
    else:
        listed = f"{args.pending} does not list {CHECK}" if args.pending else "no pending list given"
        fail(f"{total_mw:.3f} mW over the aim of at most {aim:.3f} mW, and {listed}")


if __name__ == "__main__":
    main()
