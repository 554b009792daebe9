#!/usr/bin/env bash
# Usage: tools/eqcheck.sh DATABASE FOLDER [CASE]
# FOLDER/in/stages holds the stages of tools/equiv_synth.tcl. CASE is a
# script that edits the candidate netlist in place, for a failing run.
set -uo pipefail

database=$(realpath "$1")
edit=${3:-}
name=placed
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

[ -s "$database" ] || fail "no database at $database"
[ -s "$inputs/stages/hints.lec" ] || fail "no synthesis stages in $inputs/stages"

# CANDIDATE
# The full netlist is kept beside the copy without scan outputs, which the
# RTL ties low and the chains drive.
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
[ -s "$inputs/$name.v" ] || fail "empty netlist $inputs/$name.v"
if [ -n "$edit" ]; then
  sh "$edit" "$inputs/$name.v" || fail "case $edit did not apply"
fi

# REFERENCE
libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
$EQUIV_SYNTH ref --top pta "${libs[@]}" --remove-port scan_out \
  -o "$inputs/ref.v" --findings "$folder/ref_findings.txt" $EQUIV_SOURCES > "$folder/$name.ref.log" 2>&1 \
  || fail "reference not written, see $folder/$name.ref.log"

# JOB
# Registers are free, not paired by name, because synthesis drops the RTL's
# registers that nothing reads. Several clocks need control_rule off, so
# glitches and crossings are left to the crossing check of sign-off.
quoted_libs=$(printf "'%s', " $EQUIV_LIBS)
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
