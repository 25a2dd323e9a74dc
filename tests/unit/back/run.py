#!/usr/bin/env python3
"""Build and run the back-end unit benches (FFT, equalizer, reorder) in Verilator."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from jobs import Jobs  # noqa: E402

ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "back")
RTL = os.path.join(ROOT, "rtl")

# The kit's model of the clock gate cell, read as it is
CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
MODELS = [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
MODEL_OPTIONS = ["-DFUNCTIONAL", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", os.path.join(ROOT, "tests", "unit", "ctl", "waivers.vlt")]

BENCHES = {
    "fft": {
        "sources": ["rxfe_clock_gate.sv", "rxfe_twiddle.sv", "rxfe_fft.sv"],
        "runs": [
            ("fast", 1), ("joined", 2), ("heavy", 3), ("mixed", 4), ("slow", 5), ("crowded", 6),
        ],
    },
    "back": {
        "sources": ["rxfe_twiddle.sv", "rxfe_clock_gate.sv", "rxfe_fft.sv", "rxfe_equalizer.sv", "rxfe_reorder.sv"],
        "runs": [
            ("ready", 1), ("random", 2), ("burst", 3), ("split", 4), ("over", 5), ("restart", 6), ("readback", 7),
            ("markers", 8),
        ],
    },
}

# Runs with a vector set of their own, in a folder below the common one
VECTOR_FOLDERS = {"markers": "markers"}


def vector_folder(vectors, mode):
    return os.path.join(vectors, VECTOR_FOLDERS[mode]) if mode in VECTOR_FOLDERS else vectors


# Faults that the benches must catch: (label, bench, mode, file, original text, faulty text, message).
# A fault with several edits gives tuples of original and faulty texts.
FAULTS = [
    ("set handed over before its last write", "fft", "slow", "rxfe_fft.sv",
     "localparam logic [2:0] DRAIN_CYCLES = 3'd6;", "localparam logic [2:0] DRAIN_CYCLES = 3'd1;",
     "row read before its pending write"),
    ("points in the opposite bank", "fft", "fast", "rxfe_fft.sv",
     "assign swap = ^butterfly;", "assign swap = ^(~butterfly);", None),
    ("bank map on the low bit", "fft", "fast", "rxfe_fft.sv",
     "assign swap = ^butterfly;", "assign swap = butterfly[0];", None),
    ("fit zeroes on even items", "back", "ready", "rxfe_equalizer.sv",
     "issue && !zero_point[6] && item[0]", "issue && !zero_point[6] && !item[0]",
     "equalizer writes in consecutive cycles"),
    ("fit skips a zero slot", "back", "ready", "rxfe_equalizer.sv",
     "item[3:0] != 4'd9 && item[3:0] != 4'd11;", "item[3:0] != 4'd9 && item[3:0] != 4'd11 && item[3:0] != 4'd13;",
     "fit ended before every point outside the kept taps was zeroed"),
    ("fit sums carried into the next pair", "back", "ready", "rxfe_equalizer.sv",
     "mul_acc_next = !(pipe_bin[4][5] && !pipe_bin[4][3]);", "mul_acc_next = 1'b1;", None),
    ("zero smoothed tone not taken as 1", "back", "ready", "rxfe_equalizer.sv",
     "finish_re = 16'd1;", "finish_re = store_word[31:16];", None),
    ("tap exponent not limited", "back", "ready", "rxfe_equalizer.sv",
     "assign tap_exponent = exponent_next < exponent_room ? exponent_next : exponent_room;",
     "assign tap_exponent = exponent_next;", None),
    ("readback word taken a cycle early", "back", "ready", "rxfe_equalizer.sv",
     "assign readback_enable = readback_flight[3];", "assign readback_enable = readback_flight[2];",
     "ERROR readback"),
    ("store port gate shut for readback", "back", "ready", "rxfe_equalizer.sv",
     "assign store_port_enable = store_op || readback_issue;", "assign store_port_enable = store_op;", None),
    ("store word gate shut at the reciprocal read", "back", "ready", "rxfe_equalizer.sv",
     "pipe_valid[6] ||\n                                              (phase == RECIP && step == 4'd9));",
     "pipe_valid[6]);", None),
    ("item gate shut before the last stage", "back", "ready", "rxfe_equalizer.sv",
     "(issue || pipe_valid[DEPTH-1:1] != '0);", "(issue || pipe_valid[DEPTH-2:1] != '0);", None),
    ("access gate shut for writes", "back", "ready", "rxfe_equalizer.sv",
     "assign access_enable = clock_enable && (fft_read || fft_write);",
     "assign access_enable = clock_enable && fft_read;", None),
    ("raw gate without the half difference", "back", "ready", "rxfe_equalizer.sv",
     " || (phase == COPY && pipe_valid[5]));", ");", "ERROR estimate"),
    ("divisor gate without the count", "back", "ready", "rxfe_equalizer.sv",
     "(step == 4'd8 || step == 4'd9);", "step == 4'd9;", "ERROR estimate"),
    ("fold gate a stage early", "back", "ready", "rxfe_equalizer.sv",
     "multiply_trail[2] && mul_fold[2][1];", "multiply_trail[1] && mul_fold[1][1];", "ERROR estimate"),
    ("Hs read back for unused bins only", "back", "ready", "rxfe_equalizer.sv",
     "step == 4'd6 && used_bin(6'(item - 9'd1), estimate_ht)", "step == 4'd6 && !used_bin(6'(item - 9'd1), estimate_ht)",
     "ERROR estimate"),
    ("registered ready on the port", "back", "random", "rxfe_reorder.sv",
     "tone_valid <= load || (tone_valid && !tone_ready);", "tone_valid <= load || (tone_valid && !ready_seen);",
     None),
    ("allowance off by one", "back", "over", "rxfe_reorder.sv",
     "if (stall_count > 12'(STALL_LIMIT)) begin", "if (stall_count > 12'(STALL_LIMIT + 1)) begin", None),
    ("write data gate a stage late", "fft", "fast", "rxfe_fft.sv",
     "assign ext_data3_enable = stage_ext[2] && clock_enable;", "assign ext_data3_enable = stage_ext[3] && clock_enable;",
     "write data read from stage 3 without its load"),
    ("write data gate blind to equalizer writes", "fft", "fast", "rxfe_fft.sv",
     "assign ext_data1_enable = ext_write && clock_enable;", "assign ext_data1_enable = iw_write && clock_enable;",
     "write data read from stage 1 without its load"),
    ("product gate a stage late", "fft", "fast", "rxfe_fft.sv",
     "assign products_enable = stage_bf[4] && clock_enable;", "assign products_enable = stage_bf[5] && clock_enable;",
     "products read without their load"),
    ("queue gate without end markers", "fft", "fast", "rxfe_fft.sv",
     "assign queue_enable = (push_set || push_end) && clock_enable;", "assign queue_enable = push_set && clock_enable;",
     None),
    ("input gate without the window start", "fft", "fast", "rxfe_fft.sv",
     "assign input_enable = window_sample && clock_enable;",
     "assign input_enable = sample_tracked && in_window && clock_enable;", None),
    ("transform request held by any input write", "fft", "fast", "rxfe_fft.sv",
     "request_blocked = iw_valid && iw_row[7:5] == request_set;", "request_blocked = iw_valid;",
     "transform request held"),
    ("read address not loaded with the read", "back", "ready", "rxfe_reorder.sv",
     "assign address_enable = tone_write | read_issue;", "assign address_enable = tone_write;",
     "macro address not loaded with its request"),
    ("control gate shut on reads", "back", "ready", "rxfe_reorder.sv",
     "| (transfer_seen & last_seen) | read_issue;", "| (transfer_seen & last_seen);", None),
    ("accounting gate shut at restart", "back", "restart", "rxfe_reorder.sv",
     "assign report_enable = ~rst_n | restart | pop_marker", "assign report_enable = ~rst_n | pop_marker", None),
    ("accounting gate shut in stalls", "back", "over", "rxfe_reorder.sv",
     "| (valid_seen & ~ready_seen)", "", None),
    ("prefetch gate a cycle early", "back", "ready", "rxfe_reorder.sv",
     "    .enable      (fifo_push),", "    .enable      (in_flight[2]),", None),
    ("readback served in an equalizer read cycle", "back", "readback", "rxfe_equalizer.sv",
     "assign readback_issue = rb_req && !readback_pending && !rb_valid && !store_op;",
     "assign readback_issue = rb_req && !readback_pending && !rb_valid && !(store_op && store_write);",
     "answered without its read at the store port"),
    ("readback served in an equalizer write cycle", "back", "readback", "rxfe_equalizer.sv",
     "assign readback_issue = rb_req && !readback_pending && !rb_valid && !store_op;",
     "assign readback_issue = rb_req && !readback_pending && !rb_valid && !(store_op && !store_write);",
     "answered without its read at the store port"),
    ("readback served before the equalizer", "back", "readback", "rxfe_equalizer.sv",
     ("assign readback_issue = rb_req && !readback_pending && !rb_valid && !store_op;",
      "ram_we <= store_op && store_write && !restart;",
      "ram_addr <= store_op ? store_addr : rb_addr;"),
     ("assign readback_issue = rb_req && !readback_pending && !rb_valid;",
      "ram_we <= store_op && store_write && !restart && !readback_issue;",
      "ram_addr <= readback_issue ? rb_addr : store_addr;"),
     "differs from its twin without readback"),
    ("readback word taken a cycle late", "back", "readback", "rxfe_equalizer.sv",
     ("logic        readback_flight [1:3];",
      "      rb_valid <= readback_flight[3];",
      "end else if (readback_flight[3]) begin",
      "assign readback_enable = readback_flight[3];"),
     ("logic        readback_flight [1:4];",
      "      readback_flight[4] <= readback_flight[3];\n      rb_valid <= readback_flight[4];",
      "end else if (readback_flight[4]) begin",
      "assign readback_enable = readback_flight[4];"),
     "cycles after its read at the store port, expected 3"),
    ("readback word taken a cycle early during a packet", "back", "readback", "rxfe_equalizer.sv",
     "assign readback_enable = readback_flight[3];", "assign readback_enable = readback_flight[2];",
     "the store held"),
    ("readback answered twice", "back", "readback", "rxfe_equalizer.sv",
     "      rb_valid <= readback_flight[3];", "      rb_valid <= readback_flight[3] || readback_flight[2];",
     "answer with no request open"),
    ("readback issued without a request", "back", "ready", "rxfe_equalizer.sv",
     "assign readback_issue = rb_req && !readback_pending", "assign readback_issue = !readback_pending",
     "answer with no request open"),
    ("readback issued in the cycle of its answer", "back", "readback", "rxfe_equalizer.sv",
     "assign readback_issue = rb_req && !readback_pending && !rb_valid && !store_op;",
     "assign readback_issue = rb_req && !readback_pending && !store_op;",
     "read at the store port with no request open"),
    ("readback address not on the port", "back", "ready", "rxfe_equalizer.sv",
     "ram_addr <= store_op ? store_addr : rb_addr;", "ram_addr <= store_addr;",
     "read at the store port instead"),
    ("restart drops the readback word in flight", "back", "readback", "rxfe_equalizer.sv",
     "    end else begin\n      ram_req <= (store_op && !restart) || readback_issue;",
     "    end else if (restart) begin\n      ram_req <= 1'b0;\n      ram_we <= 1'b0;\n      rb_valid <= 1'b0;\n"
     "      for (int k = 1; k <= 3; k++) begin\n        readback_flight[k] <= 1'b0;\n      end\n"
     "    end else begin\n      ram_req <= (store_op && !restart) || readback_issue;",
     "lost, no answer"),
    ("restart drops the readback in flight and its request", "back", "readback", "rxfe_equalizer.sv",
     "    end else begin\n      ram_req <= (store_op && !restart) || readback_issue;",
     "    end else if (restart) begin\n      ram_req <= 1'b0;\n      ram_we <= 1'b0;\n      rb_valid <= 1'b0;\n"
     "      readback_pending <= 1'b0;\n      for (int k = 1; k <= 3; k++) begin\n        readback_flight[k] <= 1'b0;\n"
     "      end\n    end else begin\n      ram_req <= (store_op && !restart) || readback_issue;",
     "a second read at the store port for one request"),
    ("restart marks a cut estimate valid", "back", "readback", "rxfe_equalizer.sv",
     "    end else if (restart) begin\n      phase <= IDLE;",
     "    end else if (restart) begin\n      if (phase == RECIP) begin\n        estimates_valid <= 1'b1;\n      end\n"
     "      phase <= IDLE;",
     "restart changed the estimates-valid flag"),
    ("restart takes the exponent of the cut estimate", "back", "readback", "rxfe_equalizer.sv",
     "    end else if (restart) begin\n      phase <= IDLE;",
     "    end else if (restart) begin\n      exponent <= exponent_work;\n      phase <= IDLE;",
     "restart changed the exponent"),
    ("restart writes zero into the word in progress", "back", "readback", "rxfe_equalizer.sv",
     ("ram_req <= (store_op && !restart) || readback_issue;",
      "ram_we <= store_op && store_write && !restart;",
      "ram_wdata <= store_data;"),
     ("ram_req <= store_op || readback_issue;",
      "ram_we <= store_op && store_write;",
      "ram_wdata <= restart ? 32'd0 : store_data;"),
     "left the store out of order"),
    ("restart leaves RECIP running", "back", "readback", "rxfe_equalizer.sv",
     "    end else if (restart) begin\n      phase <= IDLE;\n      item <= 9'd0;",
     "    end else if (restart) begin\n      if (phase != RECIP) begin\n        phase <= IDLE;\n        item <= 9'd0;\n"
     "      end",
     "changed since the restart"),
    ("marker room without the marker in packet_end", "back", "markers", "rxfe_reorder.sv",
     "assign marker_free = markers + 3'(packet_end) < 3'd4;", "assign marker_free = markers < 3'd4;",
     "end markers held in the reorder unit, 4 at most"),
    ("marker room freed by a pop in the same cycle", "back", "markers", "rxfe_reorder.sv",
     "assign marker_free = markers + 3'(packet_end) < 3'd4;",
     "assign marker_free = markers + 3'(packet_end) - 3'(pop_marker) < 3'd4;",
     "end marker taken with 3 held and 1 taken in the cycle before"),
    ("marker room one short", "back", "markers", "rxfe_reorder.sv",
     "assign marker_free = markers + 3'(packet_end) < 3'd4;", "assign marker_free = markers + 3'(packet_end) < 3'd3;",
     "end marker left at the equalizer"),
    ("end markers taken without room", "back", "markers", "rxfe_equalizer.sv",
     "dispatch = marker_space;", "dispatch = 1'b1;", "end marker taken with 4 held"),
    ("marker pops spaced 3 cycles", "back", "markers", "rxfe_reorder.sv",
     "marker_wait <= 2'd3;", "marker_wait <= 2'd2;", "end markers popped 3 cycles apart"),
    ("marker pops spaced 5 cycles", "back", "markers", "rxfe_reorder.sv",
     "end else if (marker_wait != 2'd0) begin", "end else if (marker_wait != 2'd0 && !report_valid) begin",
     "5 cycles after the marker before it"),
    ("marker hold from 12 queue entries", "fft", "crowded", "rxfe_fft.sv",
     "assign marker_hold = queue_count >= 5'd11;", "assign marker_hold = queue_count >= 5'd12;",
     "ERROR marker_hold 0 in cycle"),
]

# Gate faults that must also show at the unit's ports, with the assertions left running
AT_PORTS = {
    "write data gate a stage late",
    "write data gate blind to equalizer writes",
    "product gate a stage late",
    "queue gate without end markers",
    "input gate without the window start",
}

# Faults that an assertion stops before the bench's own check sees them, run past the assertions
PAST_ASSERTIONS = {
    "restart leaves RECIP running",
    "marker room without the marker in packet_end",
    "end markers taken without room",
}


def build(job, slots, name, bench, cores, rtl=RTL, objects=None):
    objects = objects or os.path.join(BUILD, "obj_" + name)
    sources = [os.path.join(rtl, s) for s in bench["sources"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(cores),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_" + name,
               "-Mdir", objects, "-o", "tb_" + name] + MODEL_OPTIONS + [
               os.path.join(HERE, "tb_%s.sv" % name)] + sources + MODELS
    job.print("build %s" % name)
    slots.take(job.number, cores)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        slots.give(cores)
    if result.returncode != 0:
        job.print(result.stdout[-4000:])
        job.print(result.stderr[-4000:])
        return None
    return os.path.join(objects, "tb_" + name)


def simulate(slots, number, command):
    slots.take(number, 1)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    finally:
        slots.give(1)
    return result.returncode, result.stdout + result.stderr


def lint(job, slots, top, sources):
    command = ["verilator", "--lint-only", "-Wall", "--timing", "--top-module", top] + MODEL_OPTIONS + \
        [os.path.join(RTL, s) for s in sources] + MODELS
    slots.take(job.number, 1)
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    finally:
        slots.give(1)
    clean = result.returncode == 0 and "%Warning" not in result.stderr and "%Error" not in result.stderr
    job.print("lint %s: %s" % (top, "clean" if clean else "FAIL"))
    if not clean:
        job.print(result.stderr[-3000:])
    job.passed += 1 if clean else 0
    job.failed += 0 if clean else 1


def build_bench(job, slots, name, cores):
    binary = build(job, slots, name, BENCHES[name], cores)
    if binary is None:
        job.print("%s: build FAILED" % name)
        job.failed += len(BENCHES[name]["runs"])
    return binary


def run(job, slots, binary, name, mode, seed, vectors):
    if binary is None:
        return
    try:
        code, text = simulate(slots, job.number, [binary, "+mode=%s" % mode, "+seed=%d" % seed,
                                                  "+vectors=%s" % vector_folder(vectors, mode)])
    except subprocess.TimeoutExpired:
        code, text = None, "time-out"
    for line in text.splitlines():
        if line.startswith("tb_") or "ERROR" in line or "Assertion" in line or "%Error" in line:
            job.print("  " + line)
    passed = code == 0 and ("tb_%s: PASS" % name) in text and "Assertion failed" not in text and "%Error" not in text
    job.print("%s %s seed %d: %s" % (name, mode, seed, "pass" if passed else "FAIL"))
    job.passed += 1 if passed else 0
    job.failed += 0 if passed else 1


def fault(job, slots, label, name, mode, filename, original, faulty, message, vectors, cores):
    folder = os.path.join(BUILD, "faults", label.replace(" ", "_"))
    os.makedirs(folder, exist_ok=True)
    edits = [(original, faulty)] if isinstance(original, str) else list(zip(original, faulty))
    for source in BENCHES[name]["sources"]:
        with open(os.path.join(RTL, source)) as handle:
            text = handle.read()
        if source == filename:
            for before, after in edits:
                if before not in text:
                    job.print("fault %s: original text not found" % label)
                    job.failed += 1
                    return
                text = text.replace(before, after)
        with open(os.path.join(folder, source), "w") as handle:
            handle.write(text)

    binary = build(job, slots, name, BENCHES[name], cores, folder, os.path.join(folder, "obj"))
    caught = False
    if binary is not None:
        command = [binary, "+mode=%s" % mode, "+seed=1", "+vectors=%s" % vector_folder(vectors, mode)]
        if label in PAST_ASSERTIONS:
            command.append("+verilator+error+limit+1000000")
        _, text = simulate(slots, job.number, command)
        caught = ("tb_%s: PASS" % name) not in text or "Assertion failed" in text
        if message is not None:
            caught = caught and message in text
    job.print("fault %s: %s" % (label, "caught" if caught else "MISSED"))
    if caught and message is not None:
        job.print("  " + next(line for line in text.splitlines() if message in line).strip())
    job.passed += 1 if caught else 0
    job.failed += 0 if caught else 1

    # run again past the assertions and look for the bench's own mismatches
    if label in AT_PORTS:
        seen = False
        if binary is not None:
            _, text = simulate(slots, job.number, [binary, "+mode=%s" % mode, "+seed=1",
                                                   "+vectors=%s" % vector_folder(vectors, mode),
                                                   "+verilator+error+limit+1000000"])
            seen = ("tb_%s: PASS" % name) not in text and "\nERROR " in text
        job.print("fault %s at the ports: %s" % (label, "caught" if seen else "MISSED"))
        job.passed += 1 if seen else 0
        job.failed += 0 if seen else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES))
    parser.add_argument("--seed", type=int, default=0, help="added to every run's seed")
    parser.add_argument("--jobs", type=int, default=1, help="cores for the builds, runs and faults together")
    parser.add_argument("--build-jobs", type=int, default=1, help="cores of one Verilator build, counted in --jobs")
    args = parser.parse_args()
    cores = max(1, min(args.build_jobs, args.jobs))

    vectors = os.path.join(BUILD, "vectors")
    os.makedirs(vectors, exist_ok=True)
    print("vectors into %s" % vectors, flush=True)
    subprocess.run([sys.executable, os.path.join(HERE, "vectors.py"), "--out", vectors,
                    "--seed", str(1 + args.seed)], check=True)

    jobs = Jobs(args.jobs)

    # lint each unit on its own
    for top, sources in (("rxfe_twiddle", ["rxfe_twiddle.sv"]),
                         ("rxfe_fft", ["rxfe_fft.sv", "rxfe_twiddle.sv", "rxfe_clock_gate.sv"]),
                         ("rxfe_equalizer", ["rxfe_equalizer.sv", "rxfe_twiddle.sv", "rxfe_clock_gate.sv"]),
                         ("rxfe_reorder", ["rxfe_reorder.sv", "rxfe_clock_gate.sv"])):
        jobs.add(lint, top, sources)

    for name in args.benches:
        binary = jobs.add(build_bench, name, cores)
        for mode, seed in BENCHES[name]["runs"]:
            jobs.add(run, name, mode, seed + args.seed, vectors, after=[binary])

    # every fault must make its bench fail
    if not args.benches or set(args.benches) == set(BENCHES):
        for entry in FAULTS:
            jobs.add(fault, *entry, vectors, cores)

    passed, failed = jobs.run()
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
