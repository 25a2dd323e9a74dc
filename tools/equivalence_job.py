#!/usr/bin/env python3
"""Equivalence job for a placed rxfe netlist."""

import argparse
import re
import shutil
from pathlib import Path


def drop_scan_outputs(text):
    """Turn the scan_out port into an inner wire, as the reference lacks it."""
    head, found, body = text.partition(");")
    if not found:
        raise SystemExit("equivalence_job: no module header in the netlist")
    ports = [p.strip() for p in head.split("(", 1)[1].split(",")]
    kept = [p for p in ports if re.sub(r"\\|\s", "", p) != "scan_out"]
    if len(kept) != len(ports) - 1:
        raise SystemExit("equivalence_job: the netlist has no scan_out port")
    header = head.split("(", 1)[0] + "(" + ",\n  ".join(kept) + ");"
    body, count = re.subn(r"\boutput\s+(\[7:0\])\s+scan_out\s*;", r"wire \1 scan_out;", body)
    if count != 1:
        raise SystemExit("equivalence_job: no declaration of scan_out as an 8-bit output")
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    folder = Path(args.folder).resolve()
    inputs = folder / "in"
    print(f"equivalence_job: netlist {args.netlist} without scan_out")
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_scan_outputs(netlist))
    shutil.copytree(Path(args.stages).resolve(), inputs / "stages")
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.libs.split())

    # An x, undriven net or full case of the RTL may take any value, as in synthesis
    loose = [line for line in Path(args.findings).read_text().splitlines()
             if line.split(" ")[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in loose:
        print(f"equivalence_job: the RTL leaves a value open: {line}")
    golden_x = "dont_care" if loose else "free"

    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rxfe'
verilog_design2_top: 'rxfe'
liberty_files: [{libs}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['clk']
reset: {{rst_n: 0}}
reset_cycles: 4
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: 1500
report_json: 'report.json'
"""
    (folder / "job.yaml").write_text(job)
    print(f"equivalence_job: wrote {folder / 'job.yaml'}")


if __name__ == "__main__":
    main()
