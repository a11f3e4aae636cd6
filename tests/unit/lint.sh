#!/bin/bash
# Lint of the test unit's modules with Verilator (-Wall) and the Yosys SystemVerilog
# front end. The SRAM macros and the clock gate cell are read as empty shells
# made at run time from the library's models. Exits 1 on any warning or error.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/test_unit/lint
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

# Port shells of the macros
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  { echo '(* blackbox *)'
    sed -n '/^module/,/^);/p' $models/$macro.v
    sed -n '/^);/,/^`ifdef/p' $models/$macro.v | grep -E '^ *(input|output)'
    echo 'endmodule'
  } > $out/$macro.v
done
cat > $out/waiver.vlt <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*rtl/uhc_pkg.sv"
lint_off -file "*build/test_unit/lint/RM_*"
VLT

failed=0
for module in sync_bit sync_reset clock_gate sram_1p_256x64 sram_1p_256x32 sram_2p_256x32 tap mbist; do
  files="rtl/uhc_pkg.sv rtl/sync_bit.sv rtl/clock_gate.sv rtl/reset_mux.sv"
  [ $module = sync_bit ] || [ $module = clock_gate ] || files="$files rtl/$module.sv"
  shells="tests/unit/sg13g2_slgcp_1.sv tests/unit/sg13g2_mux2_1.sv $out/RM_*.v"
  if verilator --lint-only -Wall $out/waiver.vlt $files $shells --top-module $module > $out/$module.verilator.log 2>&1 &&
     yosys -q -p "read_slang $files $shells --top $module; hierarchy -check -top $module; proc; check -assert" \
       > $out/$module.yosys.log 2>&1; then
    echo "clean $module"
  else
    echo "FAIL  $module (see $out/$module.*.log)"
    failed=1
  fi
done
exit $failed
