#!/usr/bin/env python3
# Timing view of a small case against its flat timing

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def say(message):
    print(f"check_view_case: {message}", flush=True)


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError as error:
        Path(log).write_text(f"{error}\n")
        return 127, str(error)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def wrapper(netlist, top, path):
    """A top module that holds the case as one cell, with the same ports."""
    text = Path(netlist).read_text()
    head = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", text[head.end():], re.M)
    lines = [f"module {top}_top ({head.group(1).strip()});"]
    lines += [f"  {kind} {width} {name};" for kind, width, name in declarations]
    lines.append(f"  {top} u_{top} (" + ", ".join(f".{name}({name})" for kind, width, name in declarations) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def hold_slack(args, libs, netlist, top, name):
    """Hold slack of the port under the case's constraints, in a plain timer session."""
    script = Path(args.work) / f"{name}.tcl"
    log = Path(args.work) / f"{name}.log"
    script.write_text(
        "".join(f"read_liberty {lib}\n" for lib in libs)
        + f"read_verilog {netlist}\nlink_design {top}\nread_sdc {args.sdc}\n"
        + f"puts \"hold_slack [get_property [get_ports {args.port}] slack_min]\"\n")
    status, output = run([*shlex.split(args.sta), "-no_init", "-exit", str(script)], log)
    match = re.search(r"^hold_slack (\S+)$", output, re.M)
    problems = [line for line in output.splitlines() if line.startswith("Error")]
    if status != 0 or not match or problems:
        say(f"FAIL ({name} session: exit {status}, {'; '.join(problems[:2]) or 'no slack printed'}, log {log})")
        sys.exit(1)
    value = float(match.group(1))
    if abs(value) > 1e6:
        say(f"FAIL ({name} session: {args.port} has no hold check, log {log})")
        sys.exit(1)
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--sta", default="sta", help="command that runs a Tcl script in the timer")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("--settings", required=True, help="the router's settings of the views")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest hold difference, ns")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.sdc, args.settings, *args.libs):
        if not Path(path).is_file():
            say(f"FAIL (missing {path})")
            sys.exit(1)

    # Write the view with the settings of make views
    model = work / f"{args.top}.lib"
    model.unlink(missing_ok=True)
    log = work / "router.log"
    say(f"writing {model} with the settings in {args.settings}, log {log}")
    environment = {"LIB_FILES": " ".join(args.libs), "NETLIST": args.netlist, "TOP": args.top,
                   "SDC_FILE": args.sdc, "PORT": args.port, "TOOL_SETTINGS": args.settings, "LIB_FILE": str(model)}
    command = ["env", *[f"{key}={value}" for key, value in environment.items()], *shlex.split(args.router),
               str(Path(__file__).with_name("view_case.tcl"))]
    status, output = run(command, log)
    if status != 0 or not model.is_file():
        say(f"FAIL (the view was not written: exit {status}, log {log})")
        sys.exit(1)

    # Time the port flat, then through the view in a wrapper
    flat = hold_slack(args, args.libs, args.netlist, args.top, "flat")
    say(f"flat hold slack of {args.port}: {flat:.4f} ns")
    wrapper(args.netlist, args.top, work / f"{args.top}_top.v")
    viewed = hold_slack(args, [model], work / f"{args.top}_top.v", f"{args.top}_top", "model")
    say(f"hold slack of {args.port} through the view: {viewed:.4f} ns")

    difference = flat - viewed
    if abs(difference) > args.tolerance:
        say(f"FAIL (hold slack of {args.port} {viewed:.4f} ns through the view against {flat:.4f} ns flat, "
            f"{abs(difference) * 1000:.1f} ps apart, tolerance {args.tolerance * 1000:.1f} ps)")
        sys.exit(1)
    say(f"PASS ({abs(difference) * 1000:.1f} ps apart, tolerance {args.tolerance * 1000:.1f} ps)")


if __name__ == "__main__":
    main()
