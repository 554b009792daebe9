set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units, so the cell libraries come first and the
# macros' typical-only views last.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef -library $lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, and the platform list bars the small and the
# scan cells. The clock gate for inferred gating is freed again by name.
set_dont_use [concat $::env(SYNTH_DONT_USE) DFFHQx4_ASAP7_75t_*]
unset_dont_use $::env(SYNTH_CLOCK_GATE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_design_rules -same_polarity -keep_tap_names

# REGISTERS
# Per-slice copies of control registers are intended, so every register of
# the source stays.
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Every enable of 8 bits or more becomes a clock gate (the smallest bank worth
# a gate, derived in the plan's Power section), with up to 64 bits behind one
# gate, so that the buffer that the tree builder puts behind each gate serves
# a whole bank rather than eight bits. Registers behind the rate
# mux's gates and behind the gates that the RTL places (crossing FIFO
# entries, macro clocks) may get gates too. The layout's scan stitch ties
# each inferred gate's test enable to scan_en.
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits 8 -max_bits 64

# DESIGN
set_flatten_separator /
# The part's defines (PTA_REPLAY_2X128 for the derivative)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend defines -define $name
  }
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$defines {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort high

report_results
report_results > $::env(SYNTH_REPORTS)/results.txt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/cells.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
write_netlist -flat $::env(SYNTH_NETLIST)
