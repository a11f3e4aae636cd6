#!/bin/bash
# Lint and unit runs of the schedule engine (walker, cache, issue, write-back) on the buffer
# memory and the library's SRAM models. The engine is wired by the region of the core that
# instantiates it. Prints one line per run and exits 1 if any lint or run fails.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/test_unit/engine
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
failed=0

# Port shells of the macros for lint
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
  { echo '(* blackbox *)'
    sed -n '/^module/,/^);/p' $models/$macro.v
    sed -n '/^);/,/^`ifdef/p' $models/$macro.v | grep -E '^ *(input|output)'
    echo 'endmodule'
  } > $out/$macro.v
done
cat > $out/waiver.vlt <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/uhc_pkg.sv"
lint_off -file "*build/test_unit/engine/RM_*"
lint_off -rule SYNCASYNCNET
VLT

common="rtl/uhc_pkg.sv rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/sram_1p_256x32.sv tests/unit/sg13g2_slgcp_1.sv"
shells="$out/RM_IHPSG13_1P_256x64_c2_bm_bist.v $out/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
for module in walker qcache issue wback; do
  params="24 32 36"
  [ $module = wback ] && params="none"
  clean=1
  for slots in $params; do
    option=""
    [ $slots = none ] || option="-GQH_SLOTS=$slots"
    verilator --lint-only -Wall $option $out/waiver.vlt $common $shells rtl/$module.sv --top-module $module \
      > $out/$module.$slots.verilator.log 2>&1 || clean=0
  done
  yosys -q -p "read_slang $common $shells rtl/$module.sv --top $module; hierarchy -check -top $module; proc; check -assert" \
    > $out/$module.yosys.log 2>&1 || clean=0
  if [ $clean = 1 ]; then
    echo "clean $module"
  else
    echo "FAIL  lint of $module (see $out/$module.*.log)"
    failed=1
  fi
done

# Unit runs
sed -n '/^  \/\/ engine units$/,/^  \/\/ end of engine units$/p' rtl/uhc_core.sv > $out/engine_region.svh
if [ "$(grep -c 'u_walker\|u_qcache\|u_issue\|u_wback' $out/engine_region.svh)" != 4 ]; then
  echo "FAIL  the engine region of the core no longer holds the four units"
  exit 1
fi
verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL --assert \
  -Mdir $out/obj --top-module engine_tb -I$out \
  rtl/uhc_pkg.sv rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/sram_1p_256x32.sv rtl/bufmem.sv rtl/bufmem_port.sv \
  rtl/walker.sv rtl/qcache.sv rtl/issue.sv rtl/wback.sv \
  tests/unit/sg13g2_slgcp_1.sv $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $models/RM_IHPSG13_1P_256x64_c2_bm_bist.v $models/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  tests/unit/engine_harness.sv tests/unit/engine_tb.sv > $out/build.log 2>&1 || { tail -30 $out/build.log; exit 1; }

for test in bulk_out ring split doorbell hse pages short every snoop framelist itd sitd stall budget; do
  log=$out/$test.log
  timeout 600 $out/obj/Vengine_tb +test=$test > $log 2>&1 || true
  if grep -q "UNIT PASS" $log && ! grep -q "ERROR" $log; then
    echo "pass  $test  $(grep -h FIGURE $log | tail -1)"
  else
    echo "FAIL  $test  (see $log)"
    failed=1
  fi
done
exit $failed
