#!/bin/sh
# Build and run the control unit testbenches in Verilator.
# Usage: tests/unit/ctl/run.sh [BENCH ...]   (default: every bench; SEED sets the random seed)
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

cd "$root"
status=0
for bench in $benches; do
  eval sources=\$sources_$bench
  echo "== $bench: building in $build/$bench"
  mkdir -p "$build/$bench"
  verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps \
    -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --x-assign unique --x-initial unique \
    -Mdir "$build/$bench/obj" -j 4 --top-module "$bench" \
    tests/unit/ctl/waivers.vlt $sources > "$build/$bench/build.log" 2>&1 || {
      echo "== $bench: build failed, see $build/$bench/build.log"
      status=1
      continue
    }
  echo "== $bench: running with seed $seed"
  "$build/$bench/obj/V$bench" +verilator+seed+$seed +verilator+rand+reset+2 | tee "$build/$bench/run.log"
  if grep -q "^PASS $bench" "$build/$bench/run.log"; then
    echo "== $bench: pass"
  else
    echo "== $bench: FAIL"
    status=1
  fi
done
exit $status
