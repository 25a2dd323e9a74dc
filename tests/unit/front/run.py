#!/usr/bin/env python3
"""Lint, build and run the front-end unit testbenches (delay line, estimator, filter, derotator).

Usage: tests/unit/front/run.py [--taps 2,3,4,5,6] [--seed N] [--jobs N] [BENCH ...]

Vectors come from the reference model (vectors.py) and go into build/front/vectors. Every
build and run stays in build/front. When every bench runs, each fault in FAULTS must also make
its bench fail. The last line counts the runs and faults that passed and failed.
"""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "front")
RTL = os.path.join(ROOT, "rtl")

# The units gate their banks through rxfe_clock_gate, which holds the kit's gate cell
CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
CELL_MODELS = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
WAIVERS = os.path.join(ROOT, "tests", "unit", "ctl", "waivers.vlt")
GATE = os.path.join(RTL, "rxfe_clock_gate.sv")

UNITS = ["rxfe_delay", "rxfe_preamble", "rxfe_iq_filter", "rxfe_derotator"]

BENCHES = {
    "tb_iq_filter": ["rxfe_iq_filter"],
    "tb_derotator": ["rxfe_derotator"],
    "tb_preamble": ["rxfe_preamble"],
    "tb_delay": ["rxfe_delay"],
    "tb_front": ["rxfe_delay", "rxfe_preamble", "rxfe_iq_filter", "rxfe_derotator"],
}


def runs(taps):
    """(bench, IQ_TAPS or None, plusargs, label) for every run."""
    vectors = os.path.join(BUILD, "vectors")
    result = []
    for count in taps:
        result.append(("tb_iq_filter", count, ["+vectors=%s/iq_filter_%d" % (vectors, count)],
                       "tb_iq_filter IQ_TAPS=%d" % count))
    result.append(("tb_derotator", None, ["+vectors=%s/derotator" % vectors], "tb_derotator"))
    result.append(("tb_preamble", None, ["+vectors=%s/preamble" % vectors], "tb_preamble"))
    result.append(("tb_delay", None, [], "tb_delay"))
    for count in sorted({4, taps[0]}):
        for hold in (0, 10):
            result.append(("tb_front", count, ["+vectors=%s/front_%d" % (vectors, count), "+hold=%d" % hold],
                           "tb_front IQ_TAPS=%d hold=%d%%" % (count, hold)))
    return result


def lint(taps):
    """verilator -Wall on every unit, the filter at every tap count."""
    passed = 0
    failed = 0
    for unit in UNITS:
        settings = [["-GIQ_TAPS=%d" % count] for count in taps] if unit == "rxfe_iq_filter" else [[]]
        for extra in settings:
            command = (["verilator", "--lint-only", "-Wall", "-Wno-SPECIFYIGN", "--timing", "--top-module", unit]
                       + extra + [WAIVERS] + CELL_MODELS + [GATE, os.path.join(RTL, unit + ".sv")])
            result = subprocess.run(command, capture_output=True, text=True)
            label = " ".join([unit] + extra)
            if result.returncode != 0:
                print("lint %s: FAIL" % label)
                print(result.stderr[-3000:])
                failed += 1
            else:
                print("lint %s: clean" % label, flush=True)
                passed += 1
    return passed, failed


# Faults that the benches must catch: (label, bench, IQ_TAPS, file, original text, faulty text, message)
FAULTS = [
    ("stray output in a soft restart", "tb_iq_filter", 2, "rxfe_iq_filter.sv",
     "    end else if (restart) begin\n      out_valid <= 1'b0;",
     "    end else if (restart) begin\n      out_valid <= y_load;",
     "inside a soft restart"),
    ("estimates released at every start", "tb_preamble", None, "rxfe_preamble.sv",
     "end else if (restart || est_start) begin\n      released <= 1'b0;\n      est_done <= 1'b0;",
     "end else if (restart || est_start) begin\n      released <= 1'b0;\n      est_done <= 1'b1;",
     "cycles after sample 329, expected 2"),
]


def build(bench, taps, jobs, rtl=RTL, objects=None):
    name = bench if taps is None else "%s_%d" % (bench, taps)
    objects = objects or os.path.join(BUILD, name)
    sources = [os.path.join(rtl, unit + ".sv") for unit in BENCHES[bench]]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-SPECIFYIGN", "-j", str(jobs),
               "--top-module", bench, "-Mdir", objects, "-o", bench]
    if taps is not None:
        command.append("-GIQ_TAPS=%d" % taps)
    command += [WAIVERS] + CELL_MODELS + [os.path.join(rtl, "rxfe_clock_gate.sv")] + sources + [os.path.join(HERE, bench + ".sv")]
    print("build %s" % name, flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        return None
    return os.path.join(objects, bench)


def run(binary, bench, plusargs, label, seed):
    command = [binary, "+verilator+seed+%d" % seed] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("%s: FAIL (time-out)" % label)
        return False
    text = result.stdout + result.stderr
    for line in text.splitlines():
        if line.startswith(bench + ":") and ("mismatch:" in line or "error" in line or "packets" in line
                                             or "latency" in line or "ready" in line or "checked" in line):
            print("  " + line)
        elif "Assertion failed" in line or "%Error" in line:
            print("  " + line)
    passed = (result.returncode == 0 and ("PASS " + bench) in text and "Assertion failed" not in text
              and "%Error" not in text)
    print("%s: %s" % (label, "pass" if passed else "FAIL"), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES))
    parser.add_argument("--taps", default="2,3,4,5,6")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    taps = [int(count) for count in args.taps.split(",")]

    os.makedirs(BUILD, exist_ok=True)
    passed, failed = lint(taps)

    print("vectors into %s" % os.path.join(BUILD, "vectors"), flush=True)
    subprocess.run([sys.executable, os.path.join(HERE, "vectors.py"), os.path.join(BUILD, "vectors"),
                    "--taps", ",".join(str(count) for count in sorted(set(taps + [4]))),
                    "--seed", str(args.seed)], check=True)

    binaries = {}
    for bench, count, plusargs, label in runs(taps):
        if bench not in args.benches:
            continue
        key = (bench, count)
        if key not in binaries:
            binaries[key] = build(bench, count, args.jobs)
        if binaries[key] is None:
            print("%s: FAIL (build)" % label)
            failed += 1
        elif run(binaries[key], bench, plusargs, label, args.seed):
            passed += 1
        else:
            failed += 1

    # every fault must make its bench fail
    if set(args.benches) == set(BENCHES):
        for label, bench, count, filename, original, faulty, message in FAULTS:
            folder = os.path.join(BUILD, "faults", label.replace(" ", "_"))
            os.makedirs(folder, exist_ok=True)
            for unit in ["rxfe_clock_gate"] + BENCHES[bench]:
                with open(os.path.join(RTL, unit + ".sv")) as handle:
                    text = handle.read()
                if unit + ".sv" == filename:
                    if text.count(original) != 1:
                        print("fault %s: original text not found once" % label)
                        text = None
                        break
                    text = text.replace(original, faulty)
                with open(os.path.join(folder, unit + ".sv"), "w") as handle:
                    handle.write(text)
            if text is None:
                failed += 1
                continue
            matches = [entry[2] for entry in runs(taps) if entry[0] == bench and entry[1] == count]
            if not matches:
                print("fault %s: not run, since no run of %s has IQ_TAPS=%s" % (label, bench, count))
                failed += 1
                continue
            plusargs = matches[0]
            binary = build(bench, count, args.jobs, folder, os.path.join(folder, "obj"))
            caught = False
            if binary is not None:
                result = subprocess.run([binary, "+verilator+seed+%d" % args.seed] + plusargs,
                                        capture_output=True, text=True, timeout=1800)
                output = result.stdout + result.stderr
                caught = ("PASS " + bench) not in output and message in output
            print("fault %s: %s" % (label, "caught" if caught else "MISSED"), flush=True)
            passed += 1 if caught else 0
            failed += 0 if caught else 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
