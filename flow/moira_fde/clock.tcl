source $::env(FLOW_BLOCK)/setup.tcl

flow_load_stage $::env(PLACE_DB) {slow fast}
set out $::env(CLOCK_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::flow::signal_layers -clock $::flow::clock_layers
flow_hook clock_start

# macros off the tree while it is built
# The tree builder would put the macros' clock pins on a tree of their own.
# Each macro goes back on the root of its own gated clock afterwards, through
# a buffer of its own, so that it is clocked a little before its pin
# registers: that eases hold at its inputs. Hung on the root directly, the
# macro's pin load slowed every flop behind the same clock gate. The buffer
# stands level with the clock pins, which load it with 50 fF.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm wclk] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set gate [$iterm getInst]
    }
  }
  lappend macro_clocks $inst $gate
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] disconnect
  }
}

clock_tree_synthesis -root_buf $::flow::clock_root_buffer -buf_list $::flow::clock_buffers \
  -sink_clustering_enable
set buffer_master [[ord::get_db] findMaster $::flow::macro_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
foreach {inst gate} $macro_clocks {
  set root [[flow_output_term $gate] getNet]
  set name [$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set branch [odb::dbNet_create $block ${name}_clock]
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $branch
  foreach pin {wclk rclk} {
    [$inst findITerm $pin] connect $branch
  }
  set box [$inst getBBox]
  set x [expr {[$inst getOrient] eq "R0" ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  lassign [[$inst findITerm wclk] getAvgXY] found pin_x pin_y
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# scan chains in clock-tree order
set in_ports {}
for {set chain 0} {$chain < $::flow::scan_chains} {incr chain} {
  lappend in_ports scan_in\[$chain\]
}
lassign [flow_scan_restitch $in_ports] before after removed
flow_log "scan restitch: leaf changes along the chains $before before, $after after; $removed repeaters removed"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# Timing repair does not check the slew of the cells that it adds (hold
# buffers on the shared write masks, inverters on the scan enable), so design
# repair runs on either side of hold repair.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::flow::setup_margin
repair_design -slew_margin $::flow::slew_margin -cap_margin $::flow::cap_margin
repair_timing -hold -hold_margin $::flow::hold_margin
repair_design -slew_margin $::flow::slew_margin -cap_margin $::flow::cap_margin
repair_timing -hold -hold_margin $::flow::hold_margin
detailed_placement
check_placement
global_connect

report_clock_skew > $out/clock_skew.rpt
report_clock_latency > $out/clock_latency.rpt
estimate_parasitics -placement
set summary_dir $out
source scripts/timing_summary.tcl

flow_save_stage $out 1
