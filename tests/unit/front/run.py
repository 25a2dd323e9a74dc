#!/usr/bin/env python3
"""Lint, build and run the front-end unit testbenches (delay line, estimator, filter, derotator).

Usage: tests/unit/front/run.py [--taps 2,3,4,5,6] [--seed N] [--jobs N] [--build-jobs M] [BENCH ...]

Vectors come from the reference model (vectors.py) and go into build/front/vectors. Every
build and run stays in build/front. When every bench runs, each fault in FAULTS must also make
its bench fail. Builds, runs and faults share --jobs cores, and the log keeps the same order for
every count. The last line counts the runs and faults that passed and failed.
"""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from jobs import Jobs  # noqa: E402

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
    ("abort markers sent under the marker hold", "tb_delay", None, "rxfe_delay.sv",
     "end else if (!reading_next.valid && aborts_before != 10'd0 && !marker_hold) begin",
     "end else if (!reading_next.valid && aborts_before != 10'd0) begin",
     "abort marker sent while marker_hold was set"),
    ("end markers sent under the marker hold", "tb_delay", None, "rxfe_delay.sv",
     "end else if (reading_next.closed && !marker_hold) begin",
     "end else if (reading_next.closed) begin",
     "end marker of a read packet sent while marker_hold was set"),
    ("abort count wraps at the limit", "tb_delay", None, "rxfe_delay.sv",
     "        abort_sum        = {1'b0, ABORT_LIMIT};",
     "        abort_sum        = abort_sum - 11'd1024;",
     "abort markers ahead of packet 60, expected 1023"),
    ("aborts_lost one short", "tb_delay", None, "rxfe_delay.sv",
     "aborts_lost_next = 2'(abort_sum - {1'b0, ABORT_LIMIT});",
     "aborts_lost_next = 2'(abort_sum - {1'b0, ABORT_LIMIT} - 11'd1);",
     "aborts_lost 0 in cycle"),
    ("aborts_lost never raised", "tb_delay", None, "rxfe_delay.sv",
     "      aborts_lost  <= aborts_lost_next;",
     "      aborts_lost  <= 2'd0;",
     "aborts_lost gave 0 in all"),
    ("no abort at sample 329 while a packet waits", "tb_delay", None, "rxfe_delay.sv",
     "if (full || (waiting_next.valid && !write_queued_next && write_count_next == LAST_ESTIMATE)) begin",
     "if (full) begin",
     "sample 329 written while packet"),
    # The delay line's other output strobes come only with another term of busy high (an open
    # packet, a packet being read or waiting, abort markers due or a read in flight), so leaving
    # one of them out changes no port, and only dp_end has a fault here
    ("delay-line busy without dp_end", "tb_delay", None, "rxfe_delay.sv",
     "              | est_start | est_valid | lag16_valid | lag64_valid | dp_valid | dp_end;",
     "              | est_start | est_valid | lag16_valid | lag64_valid | dp_valid;",
     "busy 0 with dp_end"),
    ("estimator busy without release_now", "tb_preamble", None, "rxfe_preamble.sv",
     "seed_busy | release_now | est_done;",
     "seed_busy | est_done;",
     "which released the estimates"),
    ("estimator busy without est_done", "tb_preamble", None, "rxfe_preamble.sv",
     "seed_busy | release_now | est_done;",
     "seed_busy | release_now;",
     "with est_done"),
    ("derotator busy without out_valid", "tb_derotator", None, "rxfe_derotator.sv",
     "gain_done | out_valid | out_end;",
     "gain_done | out_end;",
     "with out_valid"),
    ("derotator busy without out_end", "tb_derotator", None, "rxfe_derotator.sv",
     "gain_done | out_valid | out_end;",
     "gain_done | out_valid;",
     "with out_end"),
]

# Faults that an assertion stops before the bench's own check sees them, run past the assertions
PAST_ASSERTIONS = {"abort count wraps at the limit", "no abort at sample 329 while a packet waits"}


def lint(job, slots, unit, extra):
    command = (["verilator", "--lint-only", "-Wall", "-Wno-SPECIFYIGN", "--timing", "--top-module", unit]
               + extra + [WAIVERS] + CELL_MODELS + [GATE, os.path.join(RTL, unit + ".sv")])
    slots.take(job.number, 1)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        slots.give(1)
    label = " ".join([unit] + extra)
    if result.returncode != 0:
        job.print("lint %s: FAIL" % label)
        job.print(result.stderr[-3000:])
        job.failed += 1
    else:
        job.print("lint %s: clean" % label)
        job.passed += 1


def vectors(job, slots, taps, seed):
    folder = os.path.join(BUILD, "vectors")
    job.print("vectors into %s" % folder)
    slots.take(job.number, 1)
    try:
        result = subprocess.run([sys.executable, os.path.join(HERE, "vectors.py"), folder,
                                 "--taps", ",".join(str(count) for count in sorted(set(taps + [4]))),
                                 "--seed", str(seed)], capture_output=True, text=True)
    finally:
        slots.give(1)
    for line in (result.stdout + result.stderr).splitlines():
        job.print(line)
    if result.returncode != 0:
        raise RuntimeError("vectors.py exited with %d" % result.returncode)


def build(job, slots, bench, taps, cores, rtl=RTL, objects=None):
    name = bench if taps is None else "%s_%d" % (bench, taps)
    objects = objects or os.path.join(BUILD, name)
    sources = [os.path.join(rtl, unit + ".sv") for unit in BENCHES[bench]]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-SPECIFYIGN", "-j", str(cores),
               "--top-module", bench, "-Mdir", objects, "-o", bench]
    if taps is not None:
        command.append("-GIQ_TAPS=%d" % taps)
    command += [WAIVERS] + CELL_MODELS + [os.path.join(rtl, "rxfe_clock_gate.sv")] + sources + [os.path.join(HERE, bench + ".sv")]
    job.print("build %s" % name)
    slots.take(job.number, cores)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        slots.give(cores)
    if result.returncode != 0:
        job.print(result.stdout[-3000:])
        job.print(result.stderr[-3000:])
        return None
    return os.path.join(objects, bench)


def simulate(slots, number, command):
    slots.take(number, 1)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    finally:
        slots.give(1)
    return result.returncode, result.stdout + result.stderr


def run(job, slots, binary, _, bench, plusargs, label, seed):
    if binary is None:
        job.print("%s: FAIL (build)" % label)
        job.failed += 1
        return
    try:
        code, text = simulate(slots, job.number, [binary, "+verilator+seed+%d" % seed] + plusargs)
    except subprocess.TimeoutExpired:
        job.print("%s: FAIL (time-out)" % label)
        job.failed += 1
        return
    for line in text.splitlines():
        if line.startswith(bench + ":") and ("mismatch:" in line or "error" in line or "packets" in line
                                             or "latency" in line or "ready" in line or "checked" in line
                                             or "abort" in line or "marker" in line):
            job.print("  " + line)
        elif "Assertion failed" in line or "%Error" in line:
            job.print("  " + line)
    passed = code == 0 and ("PASS " + bench) in text and "Assertion failed" not in text and "%Error" not in text
    job.print("%s: %s" % (label, "pass" if passed else "FAIL"))
    job.passed += 1 if passed else 0
    job.failed += 0 if passed else 1


def fault(job, slots, _, label, bench, count, filename, original, faulty, message, taps, seed, cores):
    folder = os.path.join(BUILD, "faults", label.replace(" ", "_"))
    os.makedirs(folder, exist_ok=True)
    for unit in ["rxfe_clock_gate"] + BENCHES[bench]:
        with open(os.path.join(RTL, unit + ".sv")) as handle:
            text = handle.read()
        if unit + ".sv" == filename:
            if text.count(original) != 1:
                job.print("fault %s: original text not found once" % label)
                job.failed += 1
                return
            text = text.replace(original, faulty)
        with open(os.path.join(folder, unit + ".sv"), "w") as handle:
            handle.write(text)
    matches = [entry[2] for entry in runs(taps) if entry[0] == bench and entry[1] == count]
    if not matches:
        job.print("fault %s: not run, since no run of %s has IQ_TAPS=%s" % (label, bench, count))
        job.failed += 1
        return
    plusargs = matches[0]
    binary = build(job, slots, bench, count, cores, folder, os.path.join(folder, "obj"))
    caught = False
    if binary is not None:
        if label in PAST_ASSERTIONS:
            plusargs = plusargs + ["+verilator+error+limit+1000000"]
        _, output = simulate(slots, job.number, [binary, "+verilator+seed+%d" % seed] + plusargs)
        caught = ("PASS " + bench) not in output and message in output
    job.print("fault %s: %s" % (label, "caught" if caught else "MISSED"))
    if caught:
        job.print("  " + next(line for line in output.splitlines() if message in line).strip())
    job.passed += 1 if caught else 0
    job.failed += 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES))
    parser.add_argument("--taps", default="2,3,4,5,6")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1, help="cores for the builds, runs and faults together")
    parser.add_argument("--build-jobs", type=int, default=1, help="cores of one Verilator build, counted in --jobs")
    args = parser.parse_args()
    taps = [int(count) for count in args.taps.split(",")]
    cores = max(1, min(args.build_jobs, args.jobs))

    os.makedirs(BUILD, exist_ok=True)
    jobs = Jobs(args.jobs)

    # lint every unit, the filter at every tap count
    for unit in UNITS:
        settings = [["-GIQ_TAPS=%d" % count] for count in taps] if unit == "rxfe_iq_filter" else [[]]
        for extra in settings:
            jobs.add(lint, unit, extra)

    model = jobs.add(vectors, taps, args.seed)

    builds = {}
    for bench, count, plusargs, label in runs(taps):
        if bench not in args.benches:
            continue
        key = (bench, count)
        if key not in builds:
            builds[key] = jobs.add(build, bench, count, cores)
        jobs.add(run, bench, plusargs, label, args.seed, after=[builds[key], model])

    # every fault must make its bench fail
    if set(args.benches) == set(BENCHES):
        for entry in FAULTS:
            jobs.add(fault, *entry, taps, args.seed, cores, after=[model])

    passed, failed = jobs.run()
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
