#!/usr/bin/env bash
# Usage: tools/eqcheck.sh DATABASE|NETLIST.v FOLDER [CASE]
#        tools/eqcheck.sh --netlists GOLDEN.v CANDIDATE.v FOLDER [CASE]
# FOLDER/in/stages holds the stages of tools/equiv_synth.tcl. CASE is a
# script that edits the candidate netlist in place, for a failing run. A
# synthesized netlist (NETLIST.v) is proved against the RTL with its scan
# outputs, which it ties low as the RTL does. --netlists proves two
# synthesized netlists equal register by register, without the RTL.
# EQUIV_DEFINES names the part's defines for the RTL.
set -uo pipefail

golden=""
if [ "${1:-}" = --netlists ]; then
  golden=$(realpath "$2")
  shift 2
fi
database=$(realpath "$1")
edit=${3:-}
name=placed
case $database in *.v) name=synth ;; esac
[ -n "$golden" ] && name=netlists
if [ -n "$edit" ]; then
  edit=$(realpath "$edit")
  name=$(basename "$edit" .sh)
fi

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with its inputs in in/.
folder=$(realpath "$2")
inputs=$folder/in
mkdir -p "$inputs"
rm -f "$folder/$name".* "$inputs/$name".*

fail() {
  echo "equivalence: FAIL ($1)"
  exit 1
}

[ -s "$database" ] || fail "no database or netlist at $database"
[ -n "$golden" ] || [ -s "$inputs/stages/hints.lec" ] || fail "no synthesis stages in $inputs/stages"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
quoted_libs=$(printf "'%s', " $EQUIV_LIBS)

# TWO NETLISTS
# Both come from one synthesis script, so every register keeps its name and
# is paired with its namesake from the first cycle on.
if [ -n "$golden" ]; then
  [ -s "$golden" ] || fail "no golden netlist at $golden"
  cp "$golden" "$inputs/golden.v"
  cp "$database" "$inputs/$name.v"
  if [ -n "$edit" ]; then
    sh "$edit" "$inputs/$name.v" || fail "case $edit did not apply"
  fi
  cat > "$folder/$name.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/$name.v']
verilog_design1_top: 'pta'
verilog_design2_top: 'pta'
liberty_files: [${quoted_libs%, }]
registers: paired
mode: strict
clock: [clk_g4, clk_g3, clk_pcie, clk_apb, scan_clk]
control_rule: off
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: $name.report.json
log_file: $name.log
EOF
  (cd "$folder" && eqcheck --config "$name.yaml") > "$folder/$name.out" 2>&1
  status=$?
  verdict=$(grep -h 'Verdict:' "$folder/$name.out" | tail -1 | sed 's/.*Verdict: //')
  echo "equivalence of $(basename "$golden") and $(basename "$database")${edit:+ with $(basename "$edit")}: exit $status, ${verdict:-no verdict}"
  if [ $status -eq 0 ]; then
    echo "equivalence: PASS"
  else
    grep -h 'diagnosis' "$folder/$name.out" | head -5 | sed 's/.*diagnosis: /  /'
    echo "equivalence: FAIL"
  fi
  exit $status
fi

# CANDIDATE
# A synthesized netlist is taken as it is. From a database, the full netlist
# is kept beside the copy without scan outputs, which the RTL ties low and
# the chains drive.
remove_scan=(--remove-port scan_out)
if [ "${database##*.}" = v ]; then
  remove_scan=()
  cp "$database" "$inputs/$name.v"
else
cat > "$folder/$name.write.tcl" <<EOF
read_db $database
write_verilog $inputs/$name.full.v
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog $inputs/$name.v
EOF
$EQUIV_LAYOUT "$folder/$name.write.tcl" > "$folder/$name.write.log" 2>&1 \
  || fail "netlist not written, see $folder/$name.write.log"
fi
[ -s "$inputs/$name.v" ] || fail "empty netlist $inputs/$name.v"
if [ -n "$edit" ]; then
  sh "$edit" "$inputs/$name.v" || fail "case $edit did not apply"
fi

# REFERENCE
defines=()
for define in ${EQUIV_DEFINES:-}; do
  defines+=(-D "$define")
done
$EQUIV_SYNTH ref --top pta "${libs[@]}" "${remove_scan[@]}" "${defines[@]}" \
  -o "$inputs/ref.v" --findings "$folder/ref_findings.txt" $EQUIV_SOURCES > "$folder/$name.ref.log" 2>&1 \
  || fail "reference not written, see $folder/$name.ref.log"

# JOB
# Registers are free, not paired by name, because synthesis drops the RTL's
# registers that nothing reads. Several clocks need control_rule off, so
# glitches and crossings are left to the crossing check of sign-off.
cat > "$folder/$name.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$name.v', 'in/ref.v.boxes']
verilog_design1_top: 'pta'
verilog_design2_top: 'pta'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
clock: [clk_g4, clk_g3, clk_pcie, clk_apb, scan_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-900}
report_json: $name.report.json
log_file: $name.log
EOF

# PROOF
# Only exit 0 is a proof. Exit 2 is no answer, which may hide a real fault.
(cd "$folder" && eqcheck --config "$name.yaml") > "$folder/$name.out" 2>&1
status=$?
verdict=$(grep -h 'Verdict:' "$folder/$name.out" | tail -1 | sed 's/.*Verdict: //')
echo "equivalence of $(basename "$database")${edit:+ with $(basename "$edit")}: exit $status, ${verdict:-no verdict}"
if [ $status -eq 0 ]; then
  echo "equivalence: PASS"
else
  grep -h 'diagnosis' "$folder/$name.out" | head -5 | sed 's/.*diagnosis: /  /'
  echo "equivalence: FAIL"
fi
exit $status
