#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL: equivalence.sh DIR NETLIST
#
# Synthesis writes no stage netlists for the whole chip, because the pads drive inout pins, and
# without them the checker finds no relation for some 1,500 registers. uhc_core is therefore
# synthesized alone with its stages, the RTL of the core is proved against that netlist, and
# the top around it against the layout netlist. Only exit 0 of both passes.
set -uo pipefail

dir=$1
netlist=$2
threads=${THREADS:-4}
pin=${PIN:-}
wall=${EQUIV_WALL:-240}
libs="$STD_LIB_SLOW $SRAM_LIBS_SLOW"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

rm -rf "$dir"
mkdir -p "$dir/synth" "$dir/core/in" "$dir/top/in"
real=$(realpath "$dir")
test -f "$netlist" || { echo "FAIL: $netlist is missing"; exit 1; }

# golden_x from the findings of the reference writer
golden_x() {
  if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' "$1"; then echo dont_care; else echo free; fi
}

# job.yaml: write_job FOLDER GOLDEN CANDIDATE TOP GOLDEN_X [HINTS]
write_job() {
  {
    echo "input_paths:"
    echo "  - $2"
    echo "  - $3"
    echo "verilog_design1_top: '$4'"
    echo "verilog_design2_top: '$4'"
    echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: $5"
    echo "coarse_cells: true"
    echo "three_state: logic"
    echo "clock: [core_clk, ulpi_clk, hb_clk, tck]"
    echo "reset: {rst_n: 0, trst_n: 0}"
    echo "reset_cycles: 4"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    if [ -n "${6:-}" ]; then echo "hints: ['$6']"; fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$1/job.yaml"
}

# run_job NAME: the checker in the job's own folder, its verdict and time
run_job() {
  local start=$SECONDS status
  (cd "$real/$1" && $pin eqcheck --config job.yaml > result.txt 2>&1)
  status=$?
  echo "$1: exit $status after $((SECONDS - start)) s"
  grep -E 'Verdict|diagnosis' "$real/$1/result.txt" | sed -E 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-400 | tail -4
  return $status
}

# Core synthesis with stages
start=$SECONDS
SYNTH_TOP=uhc_core SYNTH_STAGES=$real/synth/stages THREADS=$threads SYNTH_EFFORT=${SYNTH_EFFORT:-medium} \
  $pin gatesyn --run-record "$real/synth/run.json" tools/synth.tcl "$real/synth" > "$real/synth.log" 2>&1 \
  || { echo "FAIL: core synthesis"; tail -20 "$real/synth.log"; exit 1; }
test -f "$real/synth/stages/hints.lec" || { echo "FAIL: core synthesis wrote no stages"; grep FLOW-008 "$real/synth.log"; exit 1; }
echo "core synthesis: $((SECONDS - start)) s"

# Core: RTL against the core netlist, with the stages as hints
cp "$real/synth/uhc_core.v" "$real/core/in/netlist.v"
cp -r "$real/synth/stages" "$real/core/in/stages"
$pin gatesyn ref --top uhc_core --names slang --three-state --all-boxes --threads "$threads" $lib_flags \
  --findings "$real/core/in/findings.txt" -o "$real/core/in/ref.v" $RTL_FILES > "$real/core/ref.log" 2>&1 \
  || { echo "FAIL: reference of uhc_core"; tail -20 "$real/core/ref.log"; exit 1; }
write_job "$real/core" "['in/ref.v', 'in/ref.v.boxes']" "['in/netlist.v', 'in/ref.v.boxes']" uhc_core \
  "$(golden_x "$real/core/in/findings.txt")" in/stages
run_job core
core_status=$?

# Top: RTL of the pads and multiplexers around the core netlist, against the layout netlist
cp "$real/synth/uhc_core.v" "$real/top/in/core.v"
python3 tools/pad_cells.py "$netlist" "$real/top/in/netlist.v" || { echo "FAIL: pads of $netlist"; exit 1; }
$pin gatesyn ref --top andong_uhc --blackbox uhc_core --three-state --all-boxes --threads "$threads" $lib_flags \
  --findings "$real/top/in/findings.txt" -o "$real/top/in/ref.v" tools/pad_models.v $RTL_FILES > "$real/top/ref.log" 2>&1 \
  || { echo "FAIL: reference of the top"; tail -20 "$real/top/ref.log"; exit 1; }
write_job "$real/top" "['in/ref.v', 'in/core.v']" "['in/netlist.v']" andong_uhc \
  "$(golden_x "$real/top/in/findings.txt")"
run_job top
top_status=$?

if [ $core_status -eq 0 ] && [ $top_status -eq 0 ]; then
  echo "equivalence: PASS (core and top proved)"
  exit 0
fi
echo "equivalence: FAIL (core exit $core_status, top exit $top_status; 1 differs, 2 no answer)"
exit 1
