#!/usr/bin/env bash
# uhc_core of an RTL folder against a release's RTL in git: release_equivalence.sh DIR RTL_DIR COMMIT
#
# The folder's RTL is synthesized to generic gates and proved against a reference of the
# release's RTL, register for register, with each clock gate read as the load enable of the
# registers behind it. Only exit 0 of the checker passes.
set -uo pipefail

dir=${1:?work folder}
rtl=${2:?RTL folder}
rtl=${rtl%/}
commit=${3:?release commit}
threads=${THREADS:-4}
pin=${PIN:-}
wall=${EQUIV_WALL:-240}
root=$PWD
libs="$STD_LIB_SLOW $SRAM_LIBS_SLOW"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

rm -rf "$dir"
mkdir -p "$dir/release" "$dir/candidate" "$dir/proof/in"
real=$(realpath "$dir")

# Release sources from git
git rev-parse --verify --quiet "$commit^{commit}" > /dev/null \
  || { echo "FAIL: commit $commit cannot be read"; exit 1; }
git archive "$commit" rtl design.json | tar -x -C "$real/release" \
  || { echo "FAIL: rtl/ and design.json of $commit cannot be read"; exit 1; }
release_files=$(cd "$real/release" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || { echo "FAIL: no file list in design.json of $commit"; exit 1; }

# Candidate sources: the files of design.json, taken from RTL_DIR
candidate_files=$(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], os.path.relpath(name, "rtl")) for name in json.load(open("design.json"))["files"]))' "$rtl") \
  || { echo "FAIL: no file list in design.json"; exit 1; }
for file in $candidate_files; do
  test -f "$file" || { echo "FAIL: $file is missing"; exit 1; }
done

# Reference of the release
start=$SECONDS
(cd "$real/release" && RELEASE_STEP=text RTL_FILES="$release_files" THREADS=$threads \
  $pin gatesyn "$root/tools/release_synth.tcl" "$real/release/text.v") > "$real/release/text.log" 2>&1 \
  || { echo "FAIL: text of $commit"; tail -20 "$real/release/text.log"; exit 1; }
$pin gatesyn ref --top uhc_core --names verilog --all-boxes --threads "$threads" $lib_flags \
  --findings "$real/proof/in/findings.txt" -o "$real/proof/in/golden.v" "$real/release/text.v" > "$real/release/ref.log" 2>&1 \
  || { echo "FAIL: reference of $commit"; tail -20 "$real/release/ref.log"; exit 1; }

# Each register of the reference takes the name of the wire that it drives, so that the
# checker's report names the registers that differ
python3 - "$real/proof/in/golden.v" <<'EOF' || { echo "FAIL: register names of the reference"; exit 1; }
import re, sys
path = sys.argv[1]
cell = re.compile(r"(  \\\$a?dff  #\([^;]*?\) )(_\d+_)( \([^;]*?\.Q\((\\\S+) \)\s*\);)", re.S)
text, count = cell.subn(lambda match: match.group(1) + match.group(4) + " " + match.group(3), open(path).read())
if not count:
    sys.exit("no register named")
open(path, "w").write(text)
EOF
echo "reference of $commit: $((SECONDS - start)) s"

# Candidate gates: a first run lists the register bits of the text, and the second keeps them all
start=$SECONDS
RELEASE_STEP=registers RTL_FILES="$candidate_files" THREADS=$threads \
  $pin gatesyn tools/release_synth.tcl "$real/candidate/registers.tsv" > "$real/candidate/registers.log" 2>&1 \
  || { echo "FAIL: register list of $rtl"; tail -20 "$real/candidate/registers.log"; exit 1; }
awk -F'\t' '!/^#/ { print $1 }' "$real/candidate/registers.tsv" > "$real/candidate/registers.txt"
test -s "$real/candidate/registers.txt" || { echo "FAIL: no register in $real/candidate/registers.tsv"; exit 1; }
RELEASE_STEP=gates RELEASE_KEEP="$real/candidate/registers.txt" RTL_FILES="$candidate_files" THREADS=$threads \
  $pin gatesyn tools/release_synth.tcl "$real/proof/in/candidate.gates.v" > "$real/candidate/gates.log" 2>&1 \
  || { echo "FAIL: gates of $rtl"; tail -20 "$real/candidate/gates.log"; exit 1; }
test -s "$real/proof/in/candidate.gates.v" || { echo "FAIL: no gates of $rtl"; exit 1; }
echo "gates of $rtl: $(wc -l < "$real/candidate/registers.txt") register bits, $((SECONDS - start)) s"

# The proof holds in functional mode (scan_en and test_mode at 0), with every clock gate of the
# library taken for the enable of its flip-flops. Glitches and crossings between the four clocks
# are not judged (control_rule off), and the top around uhc_core is not compared, since it holds
# pads and test-mode multiplexers but no register.
{
  echo "input_paths:"
  echo "  - ['in/golden.v', 'in/golden.v.boxes']"
  echo "  - ['in/candidate.gates.v', 'in/golden.v.boxes']"
  echo "verilog_design1_top: 'uhc_core'"
  echo "verilog_design2_top: 'uhc_core'"
  echo "liberty_files: [$(echo $libs | sed 's/ /, /g')]"
  echo "registers: paired"
  echo "clock_gates: as_enables"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "fine_cells: both"
  echo "clock: [core_clk, ulpi_clk, hb_clk, tck]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$real/proof/job.yaml"

start=$SECONDS
(cd "$real/proof" && $pin eqcheck --config job.yaml > result.txt 2>&1)
status=$?
echo "release: exit $status after $((SECONDS - start)) s"
result=$real/proof/result.txt
{
  grep 'diagnosis: points that differ' "$result"
  grep 'diagnosis: suspect' "$result" | head -2
  grep -E 'diagnosis: [0-9]+ registers have no partner' "$result"
  grep 'Verdict' "$result"
} | sed -E 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-400
python3 - "$real/proof/report.json" <<'EOF' || true
import json, sys
report = json.load(open(sys.argv[1]))
stores = report.get("counted", {}).get("stores", [])
resources = report.get("resources", {})
print(f"stores {stores}, wall {resources.get('wall_s', 0):.1f} s, peak memory {resources.get('peak_rss_mb')} MB")
EOF

if [ $status -eq 0 ]; then
  echo "release equivalence: PASS ($rtl against $commit, register for register)"
  exit 0
fi
echo "FAIL: release equivalence of $rtl against $commit, checker exit $status (1 differs, 2 no answer, 3 to 5 refused)"
exit 1
