source $::env(FLOW_BLOCK)/setup.tcl

flow_load_stage $::env(FLOORPLAN_DB)
set out $::env(PLACE_DIR)
set_routing_layers -signal $::flow::signal_layers -clock $::flow::clock_layers
flow_hook place_start

# first placement, for the scan stitch
global_placement -density $::flow::place_density
set scan_step stitch
source $::flow::block_dir/scan.tcl

# ports get their own buffers
buffer_ports -inputs -outputs -buffer_cell $::flow::port_buffer

# Spare cells come after the stitch, which takes every scan flop, and while
# the regions stand. The timing-driven placement then spreads the logic
# around their fixed clusters.
source $::flow::block_dir/spare.tcl

# placement with timing
global_placement -incremental -timing_driven -routability_driven -density $::flow::place_density

# The regions end here. Repair and legalisation would push every new buffer
# of a grouped net outside them.
flow_drop_regions [ord::get_db_block]
estimate_parasitics -placement
repair_design -slew_margin $::flow::slew_margin -cap_margin $::flow::cap_margin
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $::flow::setup_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
set summary_dir $out
source scripts/timing_summary.tcl

flow_save_stage $out 1
