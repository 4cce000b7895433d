# reference netlist of an ECO: the unchanged synthesis script on the patched
# RTL, with each operator built as the released synthesis built it
# The guide holds times and forms, which can't change what the netlist
# computes; it keeps the arithmetic of unchanged logic alike in both
# netlists, so that the ECO netlist can be proved against this one.

rename synthesize eco_synthesize
proc synthesize {args} {
  eco_synthesize {*}$args -like $::env(SYNTH_LIKE)
}

source tools/synth.tcl
