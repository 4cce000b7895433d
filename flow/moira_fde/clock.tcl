source $::env(FLOW_BLOCK)/setup.tcl

flow_load_stage $::env(PLACE_DB) {slow fast}
set out $::env(CLOCK_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $::flow::signal_layers -clock $::flow::clock_layers
flow_hook clock_start

# register-file port gates off the tree while it is built
# Each macro clock pin has a clock gate of its own in the wrapper. The gates
# and the macro pins leave the tree here, and the gates come back on a node of
# the tree above the wrapper's own gate, so that each macro is clocked before
# its pin registers and hold at its inputs needs no buffers.
set ports {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set wrapper [regsub {\.u_macro$} [$inst getName] ""]
  set register_gate [$block findInst $wrapper.u_clock_gate.u_icg]
  if {$register_gate eq "NULL"} {
    error "clock: no wrapper clock gate for [$inst getName]"
  }
  foreach {pin gate_name} {rclk u_read_gate wclk u_write_gate} {
    set gate [$block findInst $wrapper.$gate_name.u_icg]
    if {$gate eq "NULL"} {
      error "clock: no port gate $wrapper.$gate_name for [$inst getName]/$pin"
    }
    [$gate findITerm CLK] disconnect
    [$inst findITerm $pin] disconnect
    lappend ports [list $inst $pin $gate $register_gate]
  }
}

clock_tree_synthesis -root_buf $::flow::clock_root_buffer -buf_list $::flow::clock_buffers \
  -sink_clustering_enable

# tree net one level above a net, or the same net at a gate or the root
proc clock_parent_net {net} {
  if {[llength [$net getBTerms]]} {
    return $net
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return $net
      }
      return [$input getNet]
    }
  }
  return $net
}

proc clock_net_at_level {register_gate level} {
  set net [[$register_gate findITerm CLK] getNet]
  for {set step 0} {$step < $level} {incr step} {
    set net [clock_parent_net $net]
  }
  return $net
}

# port gates beside their macro pins, each with a buffer of its own
# Both gates of a macro hang on one node with equal drive, so that its read
# and write edges arrive together.
set buffer_master [[ord::get_db] findMaster $::flow::macro_clock_buffer]
set dbu [$block getDbUnitsPerMicron]
set macro_level {}
foreach port $ports {
  lassign $port inst pin gate register_gate
  set name [$inst getName]
  dict set macro_level $name $::flow::macro_clock_level
  set buffer [odb::dbInst_create $block $buffer_master ${name}_${pin}_buffer]
  set branch [odb::dbNet_create $block ${name}_${pin}]
  [$buffer findITerm A] connect [[flow_output_term $gate] getNet]
  [$buffer findITerm Y] connect $branch
  [$inst findITerm $pin] connect $branch
  [$gate findITerm CLK] connect [clock_net_at_level $register_gate $::flow::macro_clock_level]
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] eq "R0"}]
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
  set x [expr {$west ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set x [expr {$west ? [$box xMin] - 5 * $dbu : [$box xMax] + 4 * $dbu}]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

# clock lead of each macro over its pin registers
# The lead is the early arrival at the pin registers that launch into the
# macro less the early arrival at its clock pins, at the fast corner for hold
# and at the slow corner for the setup cost.
proc clock_macro_lead {inst} {
  set name [get_full_name [sta::db_to_sta_inst $inst]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {rclk wclk}} {
      lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  set fast {}
  set slow {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    lappend fast [get_property $pin arrival_min_rise]
    lappend slow [get_property $pin arrival_max_rise]
  }
  set macro_fast {}
  set macro_slow {}
  foreach clock {rclk wclk} {
    lappend macro_fast [get_property [get_pins $name/$clock] arrival_min_rise]
    lappend macro_slow [get_property [get_pins $name/$clock] arrival_max_rise]
  }
  if {![llength $fast]} {
    error "clock: no pin register launches into $name"
  }
  list [expr {[tcl::mathfunc::min {*}$fast] - [tcl::mathfunc::min {*}$macro_fast]}] \
    [expr {[tcl::mathfunc::min {*}$slow] - [tcl::mathfunc::max {*}$macro_slow]}] \
    [expr {[tcl::mathfunc::max {*}$macro_fast] - [tcl::mathfunc::min {*}$macro_fast]}]
}

# Where a macro leads by less than the target, both of its gates move one
# level up the tree, up to the top level.
set macro_gates {}
foreach port $ports {
  lassign $port inst pin gate register_gate
  dict lappend macro_gates $inst $gate
  dict set macro_register_gate $inst $register_gate
}
for {set round 0} {$round < $::flow::macro_clock_rounds} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {inst gates} $macro_gates {
    set name [$inst getName]
    if {[lindex [clock_macro_lead $inst] 0] >= $::flow::macro_clock_lead} {
      continue
    }
    set level [expr {[dict get $macro_level $name] + 1}]
    set net [clock_net_at_level [dict get $macro_register_gate $inst] $level]
    if {$net eq [[[lindex $gates 0] findITerm CLK] getNet]} {
      continue
    }
    dict set macro_level $name $level
    foreach gate $gates {
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $net
    }
    incr moved
  }
  flow_log "macro clock lead, round $round: $moved macros moved one level up"
  if {!$moved} {
    break
  }
}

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
set report [open $out/macro_clock_lead.rpt w]
puts $report "register-file macro clock lead over the pin registers, ps (target $::flow::macro_clock_lead at the fast corner)"
puts $report [format "%-40s %5s %8s %8s %10s" macro level fast slow read-write]
estimate_parasitics -placement
dict for {inst gates} $macro_gates {
  set name [$inst getName]
  lassign [clock_macro_lead $inst] fast slow spread
  puts $report [format "%-40s %5d %8.1f %8.1f %10.1f" $name [dict get $macro_level $name] $fast $slow $spread]
}
close $report
report_clock_latency > $out/clock_latency.rpt
estimate_parasitics -placement
set summary_dir $out
source scripts/timing_summary.tcl

flow_save_stage $out 1
