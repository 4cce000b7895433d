# synthesis of the block at the slow corner
# inputs come from the environment that tools.mk sets

set top $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# cell libraries first: the first file sets the time unit (ps)
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef -library $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written, and the enable replicas are not merged
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# units stay apart only in the cell names, so cells can be counted by unit
set_flatten_separator .
set_keep_hierarchy -all -across

read_rtl -top $top {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
write_netlist -flat -paths $out_dir/$top.v
