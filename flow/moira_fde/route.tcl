source $::env(FLOW_BLOCK)/setup.tcl

flow_load_stage $::env(CLOCK_DB) {slow fast} 1
set out $::env(ROUTE_DIR)
set_routing_layers -signal $::flow::signal_layers -clock $::flow::clock_layers
set_global_routing_layer_adjustment $::flow::signal_layers $::flow::route_adjustment
flow_hook route_start

global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $out/global_route_slack.rpt

# setup repair on global routes; hold waits for the extraction
global_route -start_incremental
repair_timing -setup -setup_margin $::flow::setup_margin
repair_design -slew_margin $::flow::slew_margin -cap_margin $::flow::cap_margin
detailed_placement
global_route -end_incremental

detailed_route -output_drc $out/drc.rpt -verbose 0
filler_placement $::flow::fillers
global_connect
check_placement

estimate_parasitics -global_routing
set summary_dir $out
source scripts/timing_summary.tcl

flow_save_stage $out 1
