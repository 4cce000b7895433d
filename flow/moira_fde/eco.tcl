source $::env(FLOW_BLOCK)/setup.tcl

flow_load_stage $::env(ROUTE_DB) {slow fast} 1
set out $::env(FINAL_DIR)
set block [ord::get_db_block]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::flow::signal_layers -clock $::flow::clock_layers
set_global_routing_layer_adjustment $::flow::signal_layers $::flow::route_adjustment
flow_hook final_start

# hold repair on the extraction of the routed design
# After the clock stage's repair the routed design already met hold with the
# margin once extracted, while a repair on global-route estimates had added
# some 1,200 buffers there. Only new and resized cells move, and only their
# nets are routed again.
extract_parasitics -ext_model_file $rules
write_spef $out/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/routed.spef
}
report_worst_slack -min > $out/routed_hold.rpt
set state [flow_snapshot $block]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::flow::hold_margin {*}$::flow::final_hold_options
repair_design -slew_margin $::flow::slew_margin -cap_margin $::flow::cap_margin
flow_place_changed $block $state
set changed [flow_changed_insts $block $state]
set unrouted [flow_unroute_changed $changed]
flow_log "hold eco: [llength $changed] cells new or changed, $unrouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 0
filler_placement $::flow::fillers
global_connect
check_placement

# saved ahead of extraction, which drops the router's patches
write_verilog $out/$::env(DESIGN).v
flow_save_stage $out 1

extract_parasitics -ext_model_file $rules
write_spef $out/$::env(DESIGN).spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(DESIGN).spef
}
set summary_dir $out
source scripts/timing_summary.tcl
