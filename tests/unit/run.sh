#!/bin/bash
# Unit runs of the TAP, the memory BIST controller and the SRAM wrappers on the
# library's SRAM models, and of the reset synchronizer, the SRAM wrapper's read
# data register, the issue unit's reset, the write-back unit's finished token,
# the packet DMA's OUT payload and the clock gate's model.
# Prints one line per run and exits 1 if any build or run fails.
# UNIT_RTL and UNIT_OUT point the runs at another copy of the RTL and another
# output folder, for trying a changed design beside the committed one, and
# UNIT_GATE_MODEL at another model of the clock gate cell.
# UNIT_BENCHES picks benches from: mbist sync_reset sram_hold issue_reset wback_token
# pdma_payload clock_gate wback_race gate_duty.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${UNIT_OUT:-build/test_unit/sim}
rtl=${UNIT_RTL:-rtl}
benches=${UNIT_BENCHES:-mbist sync_reset sram_hold issue_reset wback_token pdma_payload clock_gate}
gate_model=${UNIT_GATE_MODEL:-tests/unit/sg13g2_slgcp_1.sv}
threads=${THREADS:-4}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
failed=0

# judge LOG LABEL: one line for a finished run
judge() {
  if grep -q "UNIT PASS" $1 && ! grep -q "ERROR" $1; then
    echo "pass  $2  $(grep -h FIGURE $1 | tail -1)"
  else
    echo "FAIL  $2  (see $1)"
    failed=1
  fi
}

# chip_files MONITOR: build arguments of the chip bench with a monitor bound in
chip_files() {
  local chip_rtl
  chip_rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' $rtl)
  echo -Imodel -Itb -DUNIT_DELAY= --x-assign unique \
    $rtl/uhc_pkg.sv model/uhc_model_pkg.sv tb/sram_fault_pkg.sv tb/uhc_tb_pkg.sv \
    $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v $models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tb/sram_fault_port.sv tb/sram_1p_256x64_model.sv tb/sram_1p_256x32_model.sv tb/sram_2p_256x32_model.sv \
    tests/unit/pad_cells.sv $gate_model tests/unit/sg13g2_mux2_1.sv \
    $(echo $chip_rtl | tr ' ' '\n' | grep -v '/uhc_pkg.sv$') \
    tb/hb_master.sv tb/jtag_driver.sv tb/ulpi_phy.sv $1 tb/andong_uhc_tb.sv
}

# build NAME TOP FILES...: a bench in $out/NAME
build() {
  local name=$1 top=$2
  shift 2
  if verilator --binary --timing -j $threads -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique \
       -Mdir $out/$name --top-module $top -Itests/unit "$@" > $out/$name.build.log 2>&1; then
    return 0
  fi
  tail -30 $out/$name.build.log
  echo "FAIL  build of $name  (see $out/$name.build.log)"
  failed=1
  return 1
}

for bench in $benches; do
  case $bench in
    mbist)
      # Model copies whose reads can return a stuck cell
      sed -e '/^always @(posedge CLK_MUX)/i `include "stuck_cell.svh"' \
          -e 's/dr_r<=memory\[ADDR_MUX\];/dr_r<=stuck_read(memory[ADDR_MUX], ADDR_MUX, 0);/' \
          $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $out/sram_1p_core.v
      sed -e '0,/^always @(posedge A_CLK_MUX)/s//`include "stuck_cell.svh"\n&/' \
          -e 's/dr_a_r<=mem_arr\[A_ADDR_MUX\];/dr_a_r<=stuck_read(mem_arr[A_ADDR_MUX], A_ADDR_MUX, 0);/' \
          -e 's/dr_b_r<=mem_arr\[B_ADDR_MUX\];/dr_b_r<=stuck_read(mem_arr[B_ADDR_MUX], B_ADDR_MUX, 1);/' \
          $models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > $out/sram_2p_core.v
      if [ "$(grep -c stuck $out/sram_1p_core.v)" != 2 ] || [ "$(grep -c stuck $out/sram_2p_core.v)" != 3 ]; then
        echo "FAIL  the SRAM models no longer match the stuck cell edit"
        failed=1
        continue
      fi

      build mbist mbist_tb \
        $rtl/uhc_pkg.sv $rtl/sync_bit.sv $rtl/sync_reset.sv $rtl/reset_mux.sv $rtl/clock_gate.sv \
        $rtl/sram_1p_256x64.sv $rtl/sram_1p_256x32.sv $rtl/sram_2p_256x32.sv $rtl/tap.sv $rtl/mbist.sv \
        $gate_model tests/unit/sg13g2_mux2_1.sv $out/sram_1p_core.v $out/sram_2p_core.v \
        $models/RM_IHPSG13_1P_256x64_c2_bm_bist.v $models/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
        $models/RM_IHPSG13_2P_256x32_c2_bm_bist.v tests/unit/mbist_tb.sv || continue

      core=i_SRAM_1P_behavioral_bm_bist
      two_port=i_SRAM_2P_behavioral_bm_bist
      runs=(
        "+test=basic"
        "+test=refuse"
        "+test=abort"
        "+test=trst"
        "+test=stopped"
        "+test=stuck +expect_fail=3 +stuck_path=mbist_tb.u_bank[3].u_sram.u_macro.$core +stuck_address=66 +stuck_bit=17 +stuck_value=0"
        "+test=stuck +expect_fail=9 +stuck_path=mbist_tb.u_cache[1].u_sram.u_macro.$core +stuck_address=255 +stuck_bit=63 +stuck_value=1"
        "+test=stuck +expect_fail=10 +stuck_path=mbist_tb.u_frame_list.u_macro.$core +stuck_address=0 +stuck_bit=0 +stuck_value=1"
        "+test=stuck +expect_fail=11 +stuck_path=mbist_tb.u_tx_fifo.u_macro.$two_port +stuck_address=128 +stuck_bit=5 +stuck_value=0 +stuck_port=0"
        "+test=stuck +expect_fail=12 +stuck_path=mbist_tb.u_rx_fifo.u_macro.$two_port +stuck_address=7 +stuck_bit=30 +stuck_value=1 +stuck_port=1"
      )
      for i in "${!runs[@]}"; do
        log=$out/run_$i.log
        # shellcheck disable=SC2086
        $out/mbist/Vmbist_tb ${runs[$i]} > $log 2>&1 || true
        judge $log "${runs[$i]}"
      done
      ;;

    sync_reset)
      build sync_reset sync_reset_tb $rtl/sync_reset.sv $rtl/reset_mux.sv tests/unit/sg13g2_mux2_1.sv \
        tests/unit/sync_reset_tb.sv || continue
      for start in 0 1 2; do
        log=$out/sync_reset_$start.log
        $out/sync_reset/Vsync_reset_tb +verilator+rand+reset+$start +verilator+seed+7 > $log 2>&1 || true
        judge $log "sync_reset start $start"
      done
      ;;

    sram_hold)
      build sram_hold sram_hold_tb $rtl/uhc_pkg.sv $rtl/clock_gate.sv $rtl/sram_1p_256x64.sv \
        $gate_model $models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $models/RM_IHPSG13_1P_256x64_c2_bm_bist.v tests/unit/sram_hold_tb.sv || continue
      log=$out/sram_hold.log
      $out/sram_hold/Vsram_hold_tb > $log 2>&1 || true
      judge $log "sram_hold"
      ;;

    issue_reset)
      build issue_reset issue_reset_tb $rtl/uhc_pkg.sv $rtl/clock_gate.sv $rtl/issue.sv $gate_model tests/unit/issue_reset_tb.sv || continue
      for start in "1 1" "2 1" "2 2" "2 3"; do
        set -- $start
        log=$out/issue_reset_$1_$2.log
        $out/issue_reset/Vissue_reset_tb +verilator+rand+reset+$1 +verilator+seed+$2 > $log 2>&1 || true
        judge $log "issue_reset start $1 seed $2"
      done
      ;;

    wback_token)
      build wback_token wback_token_tb $rtl/uhc_pkg.sv $rtl/clock_gate.sv $rtl/wback.sv tests/unit/sg13g2_slgcp_1.sv \
        tests/unit/wback_token_tb.sv || continue
      for seed in 1 2; do
        log=$out/wback_token_$seed.log
        $out/wback_token/Vwback_token_tb +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>&1 || true
        judge $log "wback_token seed $seed"
      done
      ;;

    pdma_payload)
      build pdma_payload pdma_payload_tb $rtl/uhc_pkg.sv $rtl/clock_gate.sv $rtl/pdma.sv tests/unit/sg13g2_slgcp_1.sv \
        tests/unit/pdma_payload_tb.sv || continue
      for seed in 1 2; do
        log=$out/pdma_payload_$seed.log
        $out/pdma_payload/Vpdma_payload_tb +verilator+seed+$seed > $log 2>&1 || true
        judge $log "pdma_payload seed $seed"
      done
      ;;

    wback_race)
      # The chip bench's wback_race run with the write-back read monitor bound in, which the
      # sign-off bench leaves out: the run must still hold a second read two cycles or more after
      # the first grant, and the unit must leave WAIT in time
      build wback_race andong_uhc_tb $(chip_files tb/wback_monitor.sv) || continue
      log=$out/wback_race.log
      $out/wback_race/Vandong_uhc_tb +verilator+rand+reset+2 +verilator+seed+1 +test=wback_race +period_ns=7.299 \
        > $log 2>&1 || true
      if grep -q "BENCH PASS" $log && grep -Eq "^FIGURE wback_held_reads [1-9]" $log; then
        echo "UNIT PASS" >> $log
      fi
      judge $log "wback_race (chip bench with the write-back monitor)"
      ;;

    clock_gate)
      build clock_gate clock_gate_tb $rtl/clock_gate.sv $gate_model tests/unit/clock_gate_tb.sv || continue
      for seed in 1 2; do
        log=$out/clock_gate_$seed.log
        $out/clock_gate/Vclock_gate_tb +verilator+rand+reset+2 +verilator+seed+$seed > $log 2>&1 || true
        judge $log "clock_gate seed $seed"
      done
      ;;

    gate_duty)
      # The chip bench's workload run, as sign-off runs it for power, with a counter bound into
      # every clock gate. The table must hold one row for each gate that the counters listed.
      build gate_duty andong_uhc_tb $(chip_files tests/unit/gate_duty.sv) || continue
      log=$out/gate_duty.log
      table=$out/gate_duty.tsv
      rm -f $table
      $out/gate_duty/Vandong_uhc_tb +verilator+seed+1 +test=workload +gate_duty_file=$table > $log 2>&1 || true
      gates=$(sed -n 's/^FIGURE gate_duty_mean [0-9.]* over \([0-9]*\) gates$/\1/p' $log)
      if grep -q "BENCH PASS" $log && [ "${gates:-0}" -gt 0 ] && [ -f $table ] &&
         [ "$(tail -n +2 $table | wc -l)" = "$gates" ]; then
        echo "UNIT PASS" >> $log
      fi
      judge $log "gate_duty (workload run of the chip bench, table in $table)"
      ;;

    *)
      echo "FAIL  no unit bench named $bench"
      failed=1
      ;;
  esac
done
exit $failed
