# synthesis exactly as the flow runs it, with the inner stages kept
# The stages only guide the equivalence checker and leave the netlist as it
# is, so the netlist written here must match the flow's byte for byte.

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::env(EQUIV_STAGES_DIR)
}

source $::env(EQUIV_SYNTH_SCRIPT)
