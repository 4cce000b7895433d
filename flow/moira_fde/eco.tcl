source $::env(FLOW_BLOCK)/setup.tcl

flow_load_stage $::env(ROUTE_DB) {slow fast} 1
set out $::env(FINAL_DIR)
flow_hook final_start

# no edits yet: the routed design is the final one
check_placement
global_connect

# saved ahead of extraction, which drops the router's patches
write_verilog $out/$::env(DESIGN).v
flow_save_stage $out 1

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$::env(DESIGN).spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(DESIGN).spef
}
set summary_dir $out
source scripts/timing_summary.tcl
