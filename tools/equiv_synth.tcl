# The flow's own synthesis, with its inner stages written out as hints for
# the proof. The stages leave the netlist as it is.
rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES)
}
source [file join [file dirname [info script]] synth.tcl]
