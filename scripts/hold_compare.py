#!/usr/bin/env python3
# Hold slack of the flow against sign-off

import argparse
import sys
from pathlib import Path


def fail(cause):
    print(f"hold_compare: FAIL ({cause})")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def signoff_report(folder, mode, corner):
    """The timing facts of one corner of a sign-off run, such as timing/func/fast_1p32V_m40C/sta.tsv."""
    modes = Path(folder) / "timing" / mode
    if not Path(folder).is_dir():
        fail(f"missing sign-off folder {folder}")
    if not modes.is_dir():
        fail(f"missing {modes}: the sign-off run has no timing of mode {mode}")
    found = sorted(path for path in modes.glob(f"{corner}_*") if path.is_dir())
    if len(found) != 1:
        fail(f"{len(found)} corner folders match {modes}/{corner}_*, not one")
    report = found[0] / "sta.tsv"
    if not report.is_file():
        fail(f"missing {report}")
    return report


def read_signoff(report):
    """Early slack by endpoint, in ns, and the worst early slack."""
    slacks = {}
    worst = None
    ended = False
    for number, line in enumerate(report.read_text(errors="replace").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) > 1 and fields[1] == "min":
            if len(fields) != 7:
                fail(f"{report}:{number}: cannot read the slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{report}:{number}: cannot read the slack {fields[4]}")
            endpoint = plain(fields[5])
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, fields[2], plain(fields[6]))
        elif fields[0] == "worst" and len(fields) > 1 and fields[1] == "min":
            try:
                worst = float(fields[2])
            except (IndexError, ValueError):
                fail(f"{report}:{number}: cannot read the worst early slack")
        elif fields[0] == "end":
            ended = True
    if not ended:
        fail(f"{report} is cut short: it has no end line")
    if worst is None or not slacks:
        fail(f"{report} has no early slack section")
    if abs(min(slack for slack, _, _ in slacks.values()) - worst) > 1e-5:
        fail(f"{report}: the worst early slack {worst} is not the least of its endpoints")
    return slacks, worst


def read_flow(path, corners):
    """Early slack by corner and endpoint, in ns, from the flow's timing."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    slacks = {corner: {} for corner in corners}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[0] not in slacks:
            fail(f"{path}:{number}: cannot read the line")
        try:
            slack = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: cannot read the slack {fields[2]}")
        endpoint = plain(fields[3])
        corner = slacks[fields[0]]
        if endpoint not in corner or slack < corner[endpoint][0]:
            corner[endpoint] = (slack, fields[1], plain(fields[4]))
    for corner, ends in slacks.items():
        if not ends:
            fail(f"{path} has no endpoint at corner {corner}")
    return slacks


def worst(slacks, count):
    return sorted(slacks, key=lambda endpoint: (slacks[endpoint][0], endpoint))[:count]


def table(title, endpoints, flow, signoff, corner):
    lines = [title, f"{'flow (ns)':>10} {'sign-off':>10} {'flow - so':>10}  {'check':<8} endpoint (startpoint)"]
    for endpoint in endpoints:
        if endpoint not in signoff:
            fail(f"sign-off has no early slack for {endpoint} at corner {corner}")
        if endpoint not in flow:
            fail(f"the flow has no early slack for {endpoint} at corner {corner}")
        flow_slack, role, start = flow[endpoint]
        signoff_slack = signoff[endpoint][0]
        lines.append(f"{flow_slack:>+10.4f} {signoff_slack:>+10.4f} {1e3 * (flow_slack - signoff_slack):>+8.1f}ps  "
                     f"{role:<8} {endpoint} ({start})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run with timing")
    parser.add_argument("--corners", required=True, nargs="+", help="the flow's corners, named as sign-off's begin")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--flow", help="the flow's early slack, from scripts/hold_compare.tcl")
    parser.add_argument("--count", type=int, default=10, help="worst endpoints listed at each corner")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--check-signoff", action="store_true", help="only check that sign-off's reports can be read")
    args = parser.parse_args()

    reports = {corner: signoff_report(args.signoff, args.mode, corner) for corner in args.corners}
    signoff = {corner: read_signoff(report) for corner, report in reports.items()}
    if args.check_signoff:
        for corner, report in reports.items():
            print(f"hold_compare: {report}, {len(signoff[corner][0])} endpoints")
        return
    if not args.flow:
        fail("no --flow file")
    flow = read_flow(args.flow, args.corners)

    lines = [f"Hold slack of the flow against sign-off's run in {args.signoff}, mode {args.mode}", ""]
    for corner in args.corners:
        signoff_slacks, signoff_worst = signoff[corner]
        flow_worst = min(slack for slack, _, _ in flow[corner].values())
        lines.append(f"{corner}: worst {flow_worst:+.4f} ns in the flow, {signoff_worst:+.4f} ns at sign-off "
                     f"({reports[corner].parent.name}); {len(flow[corner])} and {len(signoff_slacks)} endpoints")
        ranked = worst(flow[corner], args.count)
        lines += table(f"The flow's {args.count} worst", ranked, flow[corner], signoff_slacks, corner)
        lines += table(f"Sign-off's {args.count} worst", worst(signoff_slacks, args.count), flow[corner],
                       signoff_slacks, corner)
        apart = max(abs(flow[corner][endpoint][0] - signoff_slacks[endpoint][0])
                    for endpoint in set(ranked) | set(worst(signoff_slacks, args.count)))
        lines += [f"{corner}: the listed endpoints differ by {1e3 * apart:.1f} ps at most", ""]
    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
    print(f"hold_compare: done, {len(args.corners)} corners")


if __name__ == "__main__":
    main()
