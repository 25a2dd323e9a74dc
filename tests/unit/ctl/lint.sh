#!/bin/sh
# Lint the control and infrastructure RTL, each module alone, then the whole top from rtl/files.f.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
options="--lint-only -Wall -Wno-SPECIFYIGN --timing --timescale 1ns/10ps -DFUNCTIONAL tests/unit/ctl/waivers.vlt"

cd "$root"
status=0
log=$(mktemp)

# Lint one module, with the PDK models for the cells it instantiates
lint() {
  top=$1
  shift
  if verilator $options $models "$@" --top-module "$top" > "$log" 2>&1; then
    echo "lint $top: clean"
  else
    echo "lint $top: FAIL"
    grep -v "^ " "$log" | head -40
    status=1
  fi
}

for module in rxfe_reset_sync rxfe_clock_gate; do
  lint $module rtl/$module.sv
done

# The SRAM wrappers, the command handler and the BIST controller gate their banks
for module in rxfe_sram_1p512x32 rxfe_sram_2p256x32 rxfe_sram_1p256x32 rxfe_cmd rxfe_mbist; do
  lint $module rtl/$module.sv rtl/rxfe_clock_gate.sv
done

# Lint the top once every file in the list exists
missing=""
for file in $(cat rtl/files.f); do
  [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
  echo "lint rxfe: FAIL, missing$missing"
  status=1
else
  lint rxfe $(cat rtl/files.f)
fi

rm -f "$log"
exit $status
