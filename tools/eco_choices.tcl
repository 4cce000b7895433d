# the released synthesis run again to record how it built each operator
# The netlist written here must match the released one byte for byte.

source tools/synth.tcl
report_choices > $::env(SYNTH_DIR)/choices.txt
