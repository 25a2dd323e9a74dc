#!/usr/bin/env python3
# Timing before and after fill

import argparse
import json
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")


def fail(message):
    print(f"fill_timing: FAIL ({message})")
    sys.exit(1)


def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    report = json.loads(path.read_text())
    for check in ("slack", "clocks"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status is None:
            fail(f"{path} has no {check} check")
    return report


def read_endpoints(folder, mode, corner):
    """Slack of every timed endpoint: {(kind, endpoint): (slack, startpoint)} for setup (max) and hold (min)."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    endpoints = {}
    with open(path) as stream:
        for line in stream:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                fail(f"unparsed line in {path}: {line.strip()}")
            _, _, check, _, slack, endpoint, startpoint = fields[:7]
            kind = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold"}.get(check)
            if kind is None:
                continue
            endpoints[(kind, endpoint)] = (float(slack), startpoint)
    if not endpoints:
        fail(f"no setup or hold slack in {path}")
    return endpoints


def read_caps(folder, corner):
    """Total capacitance of each net in sign-off's SPEF of a corner, in fF."""
    path = Path(folder) / "parasitics" / f"{corner}.spef"
    if not path.is_file():
        fail(f"missing {path}")
    names = {}
    caps = {}
    scale = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                caps[names.get(name, name)] = float(total)
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                index, name = line.split()[:2]
                names[index] = name
    if scale is None or not caps:
        fail(f"no *C_UNIT or no net in {path}")
    return {net: cap * scale for net, cap in caps.items()}


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        fail(f"figure {name} missing from {report.get('name')}'s report")
    return value


def summary(endpoints, check):
    slacks = [slack for (kind, _), (slack, _) in endpoints.items() if kind == check]
    return min(slacks), sum(slack for slack in slacks if slack < 0), sum(1 for slack in slacks if slack < 0), len(slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off's output folder for the layout without fill")
    parser.add_argument("--after", required=True, nargs="+", help="LABEL=FOLDER of each layout with fill")
    parser.add_argument("--paths", type=int, default=3, help="endpoints listed where slack moves most")
    parser.add_argument("--report", help="write the tables here too")
    args = parser.parse_args()

    cases = [("before", args.before)]
    for item in args.after:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"--after takes LABEL=FOLDER, not {item}")
        cases.append((label, folder))
    reports = {label: read_report(folder) for label, folder in cases}
    lines = []

    # Slack by mode and corner
    header = f"{'mode':6s} {'corner':16s} {'case':8s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>9s} {'hold TNS':>9s} {'endpoints':>9s}"
    lines.append(header)
    endpoints = {}
    for mode in MODES:
        for corner in CORNERS:
            for label, folder in cases:
                table = read_endpoints(folder, mode, corner)
                endpoints[(label, mode, corner)] = table
                setup = summary(table, "setup")
                hold = summary(table, "hold")
                reported_setup = figure(reports[label], f"setup_slack_{mode}_{corner}_ns")
                reported_hold = figure(reports[label], f"hold_slack_{mode}_{corner}_ns")
                lines.append(f"{mode:6s} {corner:16s} {label:8s} {reported_setup:10.4f} {setup[1]:10.4f} "
                             f"{reported_hold:9.4f} {hold[1]:9.4f} {setup[3]:9d}")
                if setup[0] < reported_setup - 1e-4 or hold[0] < reported_hold - 1e-4:
                    lines.append(f"  note: the endpoint table's worst ({setup[0]:.4f}, {hold[0]:.4f}) lies under the report's")

    # Clock tree and wire load
    lines.append("")
    lines.append(f"{'figure':44s} " + " ".join(f"{label:>10s}" for label, _ in cases))
    names = [f"clock_arrival_clk_{mode}_{corner}_ns" for mode in MODES for corner in CORNERS]
    names += ["clock_skew_ns", "port_skew_ns", "clock_slew_ps"]
    for name in names:
        lines.append(f"{name:44s} " + " ".join(f"{figure(reports[label], name):10.4f}" for label, _ in cases))

    # Wire capacitance from sign-off's own extraction, and the nets that gain most
    caps = {(label, corner): read_caps(folder, corner) for label, folder in cases for corner in CORNERS}
    for corner in CORNERS:
        totals = [sum(caps[(label, corner)].values()) / 1000.0 for label, _ in cases]
        lines.append(f"{'wire capacitance ' + corner + ' (pF)':44s} " + " ".join(f"{total:10.3f}" for total in totals))
    for label, _ in cases[1:]:
        before = caps[("before", CORNERS[0])]
        after = caps[(label, CORNERS[0])]
        if set(before) != set(after):
            fail(f"the nets of {label}'s SPEF differ from those before fill")
        gains = sorted(((after[net] - before[net], net) for net in before), reverse=True)
        lines.append("")
        lines.append(f"{label}: nets that gain most capacitance at {CORNERS[0]} "
                     f"({sum(1 for gain, _ in gains if gain > 1e-6)} of {len(gains)} nets gain)")
        for gain, net in gains[:args.paths]:
            lines.append(f"  {gain:+8.2f} fF  {before[net]:8.2f} -> {after[net]:8.2f}  {net}")

    # Endpoints whose slack moves most
    for label, _ in cases[1:]:
        for mode in MODES:
            for corner in CORNERS:
                before = endpoints[("before", mode, corner)]
                after = endpoints[(label, mode, corner)]
                for check in ("setup", "hold"):
                    moves = []
                    for key, (slack, startpoint) in after.items():
                        if key[0] == check and key in before:
                            moves.append((slack - before[key][0], key[1], startpoint, before[key][0], slack))
                    if not moves:
                        fail(f"no common {check} endpoint in {mode} at {corner}")
                    moves.sort()
                    worst = min((item for item in after.items() if item[0][0] == check), key=lambda item: item[1][0])
                    lines.append("")
                    lines.append(f"{label}, {mode}, {corner}, {check}: worst {worst[1][0]:.4f} ns at {worst[0][1]} "
                                 f"from {worst[1][1]}; mean move {sum(move[0] for move in moves) / len(moves) * 1000:+.1f} ps")
                    earlier = min((item for item in before.items() if item[0][0] == check), key=lambda item: item[1][0])
                    if earlier[0] != worst[0] and earlier[0] in after:
                        lines.append(f"  worst before fill: {earlier[1][0]:.4f} -> {after[earlier[0]][0]:.4f} ns at {earlier[0][1]}")
                    for delta, endpoint, startpoint, old, new in moves[:args.paths]:
                        lines.append(f"  {delta * 1000:+7.1f} ps  {old:8.4f} -> {new:8.4f}  {startpoint} to {endpoint}")

    for line in lines:
        print(f"fill_timing: {line}" if line else "fill_timing:")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
