#!/usr/bin/env python3
"""Build and run the back-end unit benches (FFT, equalizer, reorder) in Verilator."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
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
            ("fast", 1), ("joined", 2), ("heavy", 3), ("mixed", 4), ("slow", 5),
        ],
    },
    "back": {
        "sources": ["rxfe_twiddle.sv", "rxfe_clock_gate.sv", "rxfe_fft.sv", "rxfe_equalizer.sv", "rxfe_reorder.sv"],
        "runs": [
            ("ready", 1), ("random", 2), ("burst", 3), ("split", 4), ("over", 5), ("restart", 6),
        ],
    },
}


# Faults that the benches must catch: (label, bench, mode, file, original text, faulty text, message)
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
]

# Gate faults that must also show at the unit's ports, with the assertions left running
AT_PORTS = {
    "write data gate a stage late",
    "write data gate blind to equalizer writes",
    "product gate a stage late",
    "queue gate without end markers",
    "input gate without the window start",
}


def build(name, bench, rtl=RTL, objects=None):
    objects = objects or os.path.join(BUILD, "obj_" + name)
    sources = [os.path.join(rtl, s) for s in bench["sources"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_" + name,
               "-Mdir", objects, "-o", "tb_" + name] + MODEL_OPTIONS + [
               os.path.join(HERE, "tb_%s.sv" % name)] + sources + MODELS
    print("build %s" % name, flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(result.stderr[-4000:])
        return None
    return os.path.join(objects, "tb_" + name)


def run(binary, name, mode, seed, vectors):
    command = [binary, "+mode=%s" % mode, "+seed=%d" % seed, "+vectors=%s" % vectors]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    text = result.stdout + result.stderr
    for line in text.splitlines():
        if line.startswith("tb_") or "ERROR" in line or "Assertion" in line or "%Error" in line:
            print("  " + line)
    passed = result.returncode == 0 and ("tb_%s: PASS" % name) in text and "Assertion failed" not in text \
        and "%Error" not in text
    print("%s %s seed %d: %s" % (name, mode, seed, "pass" if passed else "FAIL"), flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES))
    parser.add_argument("--seed", type=int, default=0, help="added to every run's seed")
    args = parser.parse_args()

    vectors = os.path.join(BUILD, "vectors")
    os.makedirs(vectors, exist_ok=True)
    print("vectors into %s" % vectors, flush=True)
    subprocess.run([sys.executable, os.path.join(HERE, "vectors.py"), "--out", vectors,
                    "--seed", str(1 + args.seed)], check=True)

    passed = 0
    failed = 0

    # lint each unit on its own
    for top, sources in (("rxfe_twiddle", ["rxfe_twiddle.sv"]),
                         ("rxfe_fft", ["rxfe_fft.sv", "rxfe_twiddle.sv", "rxfe_clock_gate.sv"]),
                         ("rxfe_equalizer", ["rxfe_equalizer.sv", "rxfe_twiddle.sv", "rxfe_clock_gate.sv"]),
                         ("rxfe_reorder", ["rxfe_reorder.sv", "rxfe_clock_gate.sv"])):
        result = subprocess.run(["verilator", "--lint-only", "-Wall", "--timing", "--top-module", top] + MODEL_OPTIONS +
                                [os.path.join(RTL, s) for s in sources] + MODELS, capture_output=True, text=True)
        clean = result.returncode == 0 and "%Warning" not in result.stderr and "%Error" not in result.stderr
        print("lint %s: %s" % (top, "clean" if clean else "FAIL"), flush=True)
        if not clean:
            print(result.stderr[-3000:])
        passed += 1 if clean else 0
        failed += 0 if clean else 1

    for name in args.benches:
        binary = build(name, BENCHES[name])
        if binary is None:
            print("%s: build FAILED" % name)
            failed += len(BENCHES[name]["runs"])
            continue
        for mode, seed in BENCHES[name]["runs"]:
            if run(binary, name, mode, seed + args.seed, vectors):
                passed += 1
            else:
                failed += 1

    # every fault must make its bench fail
    if not args.benches or set(args.benches) == set(BENCHES):
        for label, name, mode, filename, original, faulty, message in FAULTS:
            folder = os.path.join(BUILD, "faults", label.replace(" ", "_"))
            os.makedirs(folder, exist_ok=True)
            for source in BENCHES[name]["sources"]:
                with open(os.path.join(RTL, source)) as handle:
                    text = handle.read()
                if source == filename:
                    if original not in text:
                        print("fault %s: original text not found" % label)
                        failed += 1
                        break
                    text = text.replace(original, faulty)
                with open(os.path.join(folder, source), "w") as handle:
                    handle.write(text)
            else:
                binary = build(name, BENCHES[name], folder, os.path.join(folder, "obj"))
                caught = False
                if binary is not None:
                    result = subprocess.run([binary, "+mode=%s" % mode, "+seed=1", "+vectors=%s" % vectors],
                                            capture_output=True, text=True, timeout=1800)
                    text = result.stdout + result.stderr
                    caught = ("tb_%s: PASS" % name) not in text or "Assertion failed" in text
                    if message is not None:
                        caught = caught and message in text
                print("fault %s: %s" % (label, "caught" if caught else "MISSED"), flush=True)
                if caught:
                    passed += 1
                else:
                    failed += 1

                # run again past the assertions and look for the bench's own mismatches
                if label in AT_PORTS:
                    seen = False
                    if binary is not None:
                        result = subprocess.run([binary, "+mode=%s" % mode, "+seed=1", "+vectors=%s" % vectors,
                                                 "+verilator+error+limit+1000000"],
                                                capture_output=True, text=True, timeout=1800)
                        text = result.stdout + result.stderr
                        seen = ("tb_%s: PASS" % name) not in text and "\nERROR " in text
                    print("fault %s at the ports: %s" % (label, "caught" if seen else "MISSED"), flush=True)
                    if seen:
                        passed += 1
                    else:
                        failed += 1

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
