#!/usr/bin/env bash
# Usage: tools/eco_equiv.sh PATCHED_DATABASE RTL_NETLIST FOLDER [CASE]
# Proves the release 1.1 patch equal to the new RTL in two steps with eqcheck:
#   1. the new RTL's synthesized netlist against the RTL, guided by the
#      synthesis stages in FOLDER/in/stages (as tools/eqcheck.sh does);
#   2. the patched netlist against that synthesized netlist, register by
#      register by name.
# The patched layout keeps release 1.0's register names, and the new
# synthesis gives the same names to the same registers, so step 2 pairs them
# by name. The spare flop that holds TX_HOLD takes the name of the RTL's
# register in the copy that is compared, and the unused spare flops, which
# drive nothing, are left out of it. CASE is a script that edits the patched
# netlist in place, for a failing run.
set -uo pipefail

database=$(realpath "$1")
golden=$(realpath "$2")
folder=$(realpath "$3")
edit=${4:+$(realpath "$4")}
inputs=$folder/in
hold_spare=${ECO_HOLD_SPARE:-spare_56_8}
hold_register=${ECO_HOLD_REGISTER:-'u_counters/tx_hold$_SDFFE_PP0P_'}

fail() {
  echo "eco equivalence: FAIL ($1)"
  exit 1
}

[ -s "$database" ] || fail "no database at $database"
[ -s "$golden" ] || fail "no synthesized netlist at $golden"
mkdir -p "$inputs"
rm -f "$folder"/*.out "$inputs"/patched*.v "$inputs/golden.v"

# STEP 1: SYNTHESIZED NETLIST AGAINST THE RTL
# tools/eqcheck.sh takes a database, so its candidate is the netlist here
# without the scan outputs, which the RTL ties low.
grep -q "output \[9:0\] scan_out;" "$golden" || fail "no scan_out port in $golden"
sed -e 's/, scan_out, /, /' -e 's/^  output \[9:0\] scan_out;$/  wire [9:0] scan_out;/' "$golden" > "$inputs/golden.v"
grep -q "output \[9:0\] scan_out;" "$inputs/golden.v" && fail "scan_out still a port of the copy"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$lib")
done
$EQUIV_SYNTH ref --top pta "${libs[@]}" --remove-port scan_out \
  -o "$inputs/ref.v" --findings "$folder/ref_findings.txt" $EQUIV_SOURCES > "$folder/ref.log" 2>&1 \
  || fail "reference not written, see $folder/ref.log"
[ -s "$inputs/stages/hints.lec" ] || fail "no synthesis stages in $inputs/stages"

quoted_libs=$(printf "'%s', " $EQUIV_LIBS)
common="verilog_design1_top: 'pta'
verilog_design2_top: 'pta'
liberty_files: [${quoted_libs%, }]
clock: [clk_g4, clk_g3, clk_pcie, clk_apb, scan_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_BUDGET_S:-900}"

cat > "$folder/synthesized.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/golden.v', 'in/ref.v.boxes']
mode: replace
golden_x: free
coarse_cells: true
hints: ['in/stages']
$common
report_json: synthesized.report.json
log_file: synthesized.log
EOF

# STEP 2: PATCHED NETLIST AGAINST THE SYNTHESIZED ONE
cat > "$folder/write.tcl" <<EOF
read_db $database
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
  }
}
write_verilog $inputs/patched_full.v
EOF
$EQUIV_LAYOUT "$folder/write.tcl" > "$folder/write.log" 2>&1 || fail "netlist not written, see $folder/write.log"
[ -s "$inputs/patched_full.v" ] || fail "empty netlist $inputs/patched_full.v"
grep -q " $hold_spare (" "$inputs/patched_full.v" || fail "no spare $hold_spare in the patched netlist"
python3 - "$inputs/patched_full.v" "$inputs/patched.v" "$hold_spare" "$hold_register" <<'EOF' || fail "patched netlist not prepared"
import re
import sys

source, target, spare, register = sys.argv[1:]
text = open(source).read()
text, renamed = re.subn(rf" {spare} \(", " \\\\" + register.replace("\\", "\\\\") + "  (", text)
text, dropped = re.subn(r"\n\s*DFFHQNx1_ASAP7_75t_R spare_\d+_\d+ \([^;]*\);", "", text)
if renamed != 1:
    sys.exit(f"{spare} renamed {renamed} times")
open(target, "w").write(text)
print(f"{spare} named {register}, {dropped} unused spare flops left out")
EOF

if [ -n "$edit" ]; then
  sh "$edit" "$inputs/patched.v" || fail "case $edit did not apply"
fi

cat > "$folder/patched.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/ref.v.boxes']
  - ['in/patched.v', 'in/ref.v.boxes']
registers: paired
golden_x: free
$common
report_json: patched.report.json
log_file: patched.log
EOF

# PROOFS
# Only exit 0 is a proof. Exit 2 is no answer, which may hide a real fault.
status=0
for step in synthesized patched; do
  (cd "$folder" && eqcheck --config "$step.yaml") > "$folder/$step.out" 2>&1
  code=$?
  verdict=$(grep -h 'Verdict:' "$folder/$step.out" | tail -1 | sed 's/.*Verdict: //')
  echo "$step: exit $code, ${verdict:-no verdict}"
  if [ $code -ne 0 ]; then
    grep -h 'diagnosis' "$folder/$step.out" | head -5 | sed 's/.*diagnosis: /  /'
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "eco equivalence: PASS"
else
  echo "eco equivalence: FAIL"
fi
exit $status
