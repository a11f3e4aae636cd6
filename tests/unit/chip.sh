#!/bin/bash
# One run of the chip bench on an RTL folder, built once per output folder.
# Usage: tests/unit/chip.sh TEST [SEED]   (UNIT_RTL, UNIT_OUT, THREADS as in run.sh)
# Exits 0 on BENCH PASS, 1 otherwise; the log is $UNIT_OUT/chip_TEST_SEED.log.
set -euo pipefail
cd "$(dirname "$0")/../.."

test_name=${1:?usage: chip.sh TEST [SEED]}
seed=${2:-1}
out=${UNIT_OUT:-build/test_unit/chip}
rtl=${UNIT_RTL:-rtl}
threads=${THREADS:-4}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

chip_rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' $rtl)
sources=(-Imodel -Itb -DUNIT_DELAY= --x-assign unique
  $rtl/uhc_pkg.sv model/uhc_model_pkg.sv tb/sram_fault_pkg.sv tb/uhc_tb_pkg.sv
  $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  tb/sram_fault_port.sv tb/sram_1p_256x64_model.sv tb/sram_1p_256x32_model.sv tb/sram_2p_256x32_model.sv
  tests/unit/pad_cells.sv tests/unit/sg13g2_slgcp_1.sv tests/unit/sg13g2_mux2_1.sv
  $(echo $chip_rtl | tr ' ' '\n' | grep -v '/uhc_pkg.sv$')
  tb/hb_master.sv tb/jtag_driver.sv tb/ulpi_phy.sv tb/andong_uhc_tb.sv)

# Rebuild when any source changed since the last build
stamp=$out/chip/sources.sum2
sum=$(cat $(printf '%s\n' "${sources[@]}" | grep -E '\.s?v$') model/*.svh tb/*.svh | sha256sum | cut -c1-16)
if [ ! -x $out/chip/Vandong_uhc_tb ] || [ "$(cat $stamp 2>/dev/null)" != "$sum" ]; then
  if ! verilator --binary --timing --assert -j $threads -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique \
       -Mdir $out/chip --top-module andong_uhc_tb -Itests/unit "${sources[@]}" > $out/chip.build.log 2>&1; then
    tail -30 $out/chip.build.log
    echo "FAIL  build of the chip bench (see $out/chip.build.log)"
    exit 1
  fi
  echo $sum > $stamp
fi

log=$out/chip_${test_name}_$seed.log
$out/chip/Vandong_uhc_tb +verilator+rand+reset+2 +verilator+seed+$seed +test=$test_name +seed=$seed +period_ns=7.299 \
  > $log 2>&1 || true
tail -3 $log
if grep -q "^BENCH PASS" $log && ! grep -q "BENCH FAIL" $log; then
  echo "pass  chip $test_name seed $seed"
else
  echo "FAIL  chip $test_name seed $seed  (see $log)"
  exit 1
fi
