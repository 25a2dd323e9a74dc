#!/bin/sh
# Build and run the control unit testbenches in Verilator.
# Usage: tests/unit/ctl/run.sh [BENCH ...]   (default: every bench and every fault; SEED sets the random seed)
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/ctl}
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
gate="rtl/rxfe_clock_gate.sv $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
benches=${*:-"tb_cmd tb_mbist"}

sources_tb_cmd="$gate rtl/rxfe_reset_sync.sv rtl/rxfe_cmd.sv tests/unit/ctl/tb_cmd.sv"
sources_tb_mbist="$gate $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  rtl/rxfe_reset_sync.sv rtl/rxfe_sram_1p512x32.sv rtl/rxfe_sram_2p256x32.sv rtl/rxfe_sram_1p256x32.sv
  rtl/rxfe_mbist.sv tests/unit/ctl/tb_mbist.sv"

# Faults that the benches must catch, one a line: bench|file|original text|faulty text|message
faults="tb_cmd|rxfe_cmd.sv|arrival[1] = packet_entry;|arrival[1] = packet_entry; arrival[1].value[6] = 1'b0;|unexpected report
tb_mbist|rxfe_sram_2p256x32.sv|assign macro_b_men      = b_req & ~guard;|assign macro_b_men      = b_req;|Assertion failed in tb_mbist.u_guard_bank.men_quiet_around_bist_en
tb_cmd|rxfe_cmd.sv|+ {1'b0, aborts_lost & {2{control_reports}}};|;|with reports on, expected
tb_cmd|rxfe_cmd.sv|aborts_lost & {2{control_reports}}|aborts_lost|with reports off, expected
tb_cmd|rxfe_cmd.sv|+ {14'd0, aborts_lost};|;|PACKETS[31:16]
tb_cmd|rxfe_cmd.sv|lost_reports <= lost_sum[8] ? 8'hFF : lost_sum[7:0];|lost_reports <= lost_sum[7:0];|at the limit, expected 255"

# Build one bench into a folder, reading the RTL from another folder if given
build_bench() {
  bench=$1
  folder=$2
  rtl=${3:-rtl}
  eval sources=\$sources_$bench
  sources=$(echo $sources | sed -E "s#(^| )rtl/#\1$rtl/#g")
  mkdir -p "$folder"
  verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    -Mdir "$folder/obj" -j 4 --top-module "$bench" \
    tests/unit/ctl/waivers.vlt $sources > "$folder/build.log" 2>&1
}

cd "$root"
status=0
for bench in $benches; do
  echo "== $bench: building in $build/$bench"
  if ! build_bench "$bench" "$build/$bench"; then
    echo "== $bench: build failed, see $build/$bench/build.log"
    status=1
    continue
  fi
  echo "== $bench: running with seed $seed"
  "$build/$bench/obj/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 | tee "$build/$bench/run.log"
  if grep -q "^PASS $bench" "$build/$bench/run.log"; then
    echo "== $bench: pass"
  else
    echo "== $bench: FAIL"
    status=1
  fi
done

# Every fault must make its bench fail
if [ $# -eq 0 ]; then
  number=0
  echo "$faults" | while IFS='|' read -r bench file original faulty message; do
    number=$((number + 1))
    folder=$build/faults/$number
    mkdir -p "$folder/rtl"
    cp rtl/*.sv "$folder/rtl/"
    if ! ORIGINAL=$original FAULTY=$faulty python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
if text.count(os.environ["ORIGINAL"]) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["ORIGINAL"], os.environ["FAULTY"]))
' "$folder/rtl/$file"; then
      echo "== fault $number ($file): original text not found once"
      exit 1
    fi
    if ! build_bench "$bench" "$folder" "$folder/rtl"; then
      echo "== fault $number ($file): build failed, see $folder/build.log"
      exit 1
    fi
    "$folder/obj/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 > "$folder/run.log" 2>&1 || true
    if grep -q "^PASS $bench" "$folder/run.log" || ! grep -q -F "$message" "$folder/run.log"; then
      echo "== fault $number ($file: $faulty): MISSED by $bench, which must fail with \"$message\""
      exit 1
    fi
    echo "== fault $number ($file: $faulty): caught by $bench, $(grep -m 1 -F "$message" "$folder/run.log")"
  done || status=1
fi
exit $status
