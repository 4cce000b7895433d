# block targets on the final layout with extracted parasitics, one corner a session
source $::env(FLOW_BLOCK)/setup.tcl
source [file join [file dirname [info script]] slvt_share.tcl]

# With several corners loaded, clock latencies mix between them.
set corner [flow_env TARGETS_CORNER slow]
flow_read_libraries $corner
read_db $::env(TARGETS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
read_spef $::env(TARGETS_SPEF)

set block [ord::get_db_block]
set report [open $::env(TARGETS_DIR)/targets_$corner.rpt w]
puts $report "layout $::env(TARGETS_DB), parasitics $::env(TARGETS_SPEF), $corner corner"
set checks 0
set failures 0

proc verdict {name ok text} {
  set word [expr {$ok eq "info" ? "info" : ($ok ? "pass" : "FAIL")}]
  incr ::checks
  if {$word eq "FAIL"} {
    incr ::failures
  }
  puts $::report [format "%-4s %-11s %s" $word $name $text]
}

proc detail {text} {
  puts $::report "     $text"
}

proc names {objects} {
  lmap object $objects {get_full_name $object}
}

# a register or pin name without bit indices and the synthesis suffix
proc name_pattern {name} {
  regsub -all {\$_\w+} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

proc detail_patterns {names} {
  set counts {}
  foreach name $names {
    dict incr counts [name_pattern $name]
  }
  foreach pattern [lsort [dict keys $counts]] {
    detail [format "%6d  %s" [dict get $counts $pattern] $pattern]
  }
}

proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc slack_text {path} {
  if {$path eq ""} {
    return "no path"
  }
  format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc slack_ok {path} {
  expr {$path ne "" && [get_property $path slack] >= 0}
}

proc finish {} {
  puts $::report "$::corner corner: $::failures of $::checks checks failed"
  close $::report
  exit [expr {$::failures > 0}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# hold at the fast corner, for the record
if {$corner eq "fast"} {
  set worst [worst_path [find_timing_paths -path_delay min -group_path_count 1]]
  verdict hold [expr {$worst eq "" ? 0 : "info"}] "worst hold slack [slack_text $worst]"
  finish
}

# slvt share
set slvt_limit 35.0
lassign [slvt_share $block] slvt cells
set share [expr {100.0 * $slvt / max(1, $cells)}]
verdict slvt [expr {$cells > 0 && $share <= $slvt_limit}] \
  [format "%.1f %% of standard cells (%d of %d), limit %.0f %%" $share $slvt $cells $slvt_limit]
detail "taps, fill, decap and macros are not counted"

# enable
# Registers that the specification clocks every cycle: the input and enable
# registers, the reset synchronizers and the register port, with the host tap
# access in each band, whose clock gates open on a host request in any cycle.
set every_cycle {enable_replica_q* u_input.adc_* u_input.sample_word_q* u_reset_sync.* u_reg_reset_sync.*
  u_regport.* g_band*.u_band.u_host.*}
proc clocked_every_cycle {name} {
  foreach pattern $::every_cycle {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set replicas [get_cells -quiet $::flow::enable_sources]
set reached {}
if {[llength $replicas]} {
  set outputs [get_pins -of_objects $replicas -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    dict set reached [get_full_name $pin] 1
  }
}

# register clock pins behind each clock gate
set gates [get_cells -quiet -hier -filter "is_clock_gate == 1"]
set gate_of {}
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    dict set gate_of [get_full_name $pin] [get_full_name $gate]
  }
}

set expected {}
set targets {}
set host_gates 0
foreach gate $gates {
  if {[clocked_every_cycle [get_full_name $gate]]} {
    incr host_gates
    continue
  }
  set pin [get_pins -of_objects $gate -filter "name == ENA"]
  lappend expected [get_full_name $pin]
  lappend targets $pin
}
set gate_count [llength $expected]

# clk flops by class
# A flop that no clock gate drives counts as a hold multiplexer when it is
# itself among the start points of the fan-in of its D pin, so its output
# comes back to its input through logic.
set gated 0
set hold_mux 0
set every_cycle_names {}
set every_cycle_feedback 0
set unlisted {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory]} {
    continue
  }
  if {[dict exists $gate_of [get_full_name $pin]]} {
    incr gated
    continue
  }
  set name [get_full_name $cell]
  set data [get_pins -of_objects $cell -filter "name == D"]
  set feedback [expr {$name in [names [get_fanin -to $data -flat -only_cells -startpoints_only]]}]
  if {[clocked_every_cycle $name]} {
    lappend every_cycle_names $name
    incr every_cycle_feedback $feedback
  } elseif {$feedback} {
    incr hold_mux
    lappend expected [get_full_name $data]
    lappend targets $data
  } else {
    lappend unlisted $name
  }
}

# macro read and write enables
# The wrapper registers ren_in and wen_in beside the macro, and each macro
# port has its own clock gate, so a pin counts as reached when the gate of its
# port's clock and the one gate behind which every register that drives it
# sits both have an enable that the replicas reach.
set macro_count 15
set macros [get_cells -quiet -hier -filter "is_memory == 1"]
set macro_reached {}
set macro_direct 0
foreach macro $macros {
  set name [get_full_name $macro]
  foreach {pin clock} {ren_in rclk wen_in wclk} {
    lappend expected $name/$pin
    if {[dict exists $reached $name/$pin]} {
      incr macro_direct
      dict set macro_reached $name/$pin 1
      continue
    }
    set port_gate [expr {[dict exists $gate_of $name/$clock] ? [dict get $gate_of $name/$clock] : "none"}]
    set drivers [names [get_fanin -to [get_pins $name/$pin] -flat -startpoints_only]]
    set driver_gates [lsort -unique [lmap driver $drivers {
      expr {[dict exists $gate_of $driver] ? [dict get $gate_of $driver] : "none"}}]]
    set driver_gate [lindex $driver_gates 0]
    set ok [expr {$port_gate ne "none" && [dict exists $reached $port_gate/ENA] && [llength $drivers] > 0
      && [llength $driver_gates] == 1 && $driver_gate ne "none" && [dict exists $reached $driver_gate/ENA]}]
    if {$ok} {
      dict set macro_reached $name/$pin 1
    }
  }
}

set unreached {}
foreach endpoint $expected {
  if {![dict exists $reached $endpoint] && ![dict exists $macro_reached $endpoint]} {
    lappend unreached $endpoint
  }
}
set found [expr {[llength $expected] - [llength $unreached]}]

set enable_worst ""
set replica_worst ""
if {[llength $replicas] && [llength $targets]} {
  set enable_worst [worst_path [find_timing_paths -from $replicas -to $targets -path_delay max -group_path_count 1]]
}
if {[llength $replicas]} {
  set replica_worst [worst_path [find_timing_paths -from $replicas -path_delay max -group_path_count 1]]
}

set ok [expr {[llength $replicas] > 0 && $gate_count > 0 && [llength $macros] == $macro_count && $found > 0
  && ![llength $unreached] && ![llength $unlisted] && [slack_ok $enable_worst]}]
verdict enable $ok [format "%d of %d endpoints reached from %d replicas, %d of %d macros,\
  %d flops clocked every cycle outside the list, worst setup slack %s, limit 0 ps" $found [llength $expected] \
  [llength $replicas] [llength $macros] $macro_count [llength $unlisted] [slack_text $enable_worst]]
detail "expected: $gate_count clock gate enables, [expr {2 * [llength $macros]}] macro enables,\
  $hold_mux hold multiplexer flops"
detail "$host_gates clock gates of the host tap access open on a host request and are not expected"
detail "macro enables reached through logic alone: $macro_direct, through the port's clock gate and that of its pin registers:\
  [expr {[dict size $macro_reached] - $macro_direct}]"
detail "worst setup slack over every replica path [slack_text $replica_worst]"
foreach endpoint $unreached {
  detail "not reached: $endpoint"
}
detail "clk flops behind a clock gate $gated, hold multiplexer $hold_mux,\
  clocked every cycle [llength $every_cycle_names] ($every_cycle_feedback of them hold on a condition of their own)"
detail "clocked every cycle, as the specification lists them:"
detail_patterns $every_cycle_names
if {[llength $unlisted]} {
  detail "clocked every cycle outside that list:"
  detail_patterns $unlisted
}

# broadcast
# Scan inputs are left out, since the chains pass through the broadcast register, and so are ports: a chain that ends on
# a broadcast flop reaches its scan output, which carries no meaning in func and is timed against its port budget.
set sources [get_cells -quiet $::flow::broadcast_sources]
set endpoints {}
set ports_left_out 0
if {[llength $sources]} {
  set outputs [get_pins -of_objects $sources -filter "direction == output"]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} {
      incr ports_left_out
    } elseif {[get_property $pin name] ne "SI"} {
      lappend endpoints $pin
    }
  }
}
set broadcast_worst ""
if {[llength $endpoints]} {
  set broadcast_worst [worst_path [find_timing_paths -from $sources -to $endpoints -path_delay max -group_path_count 1]]
}
set units {}
foreach pin $endpoints {
  dict incr units [flow_unit_of [get_full_name $pin]]
}
set bands_reached 0
foreach band $::flow::bands {
  incr bands_reached [dict exists $units "g_band\[$band\].u_band"]
}
set ok [expr {[llength $endpoints] > 0 && $bands_reached == [llength $::flow::bands] && [slack_ok $broadcast_worst]}]
verdict broadcast $ok [format "%d endpoints from %d source flops in %d of %d bands, worst setup slack %s, limit 0 ps" \
  [llength $endpoints] [llength $sources] $bands_reached [llength $::flow::bands] [slack_text $broadcast_worst]]
detail "ports left out: $ports_left_out"
detail_patterns [names $endpoints]

# utilization
set cell_area 0
set tap_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
if {$cell_area > 0 && $macro_area > 0 && $core_area > 0} {
  verdict utilization info [format "%.1f %% with taps, %.1f %% without, of a %.0f um2 core" \
    [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {$core_area / $square}]]
  detail [format "standard cells %.0f um2, taps %.0f um2, macros %.0f um2; fill and decap not counted" \
    [expr {$cell_area / $square}] [expr {$tap_area / $square}] [expr {$macro_area / $square}]]
} else {
  verdict utilization 0 "no standard cells, macros or core area in the layout"
}

# clock insertion and skew
# Late arrival of the rising edge at each register clock pin, derates
# included. The macros hang on their own buffers, so they are kept apart and
# compared with the pin registers of their wrappers.
foreach clock {clk reg_clk} {
  set arrivals {}
  set registers {}
  set macro_arrivals {}
  set pin_arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $cell is_memory]} {
      dict lappend macro_arrivals $name $arrival
      continue
    }
    lappend arrivals $arrival
    lappend registers $name
    if {[regexp {^(.*)\.pin_} $name -> wrapper]} {
      dict lappend pin_arrivals $wrapper $arrival
    }
  }
  if {![llength $arrivals]} {
    verdict $clock 0 "no register clock pins"
    continue
  }
  set order [lsort -real -indices $arrivals]
  set early [lindex $arrivals [lindex $order 0]]
  set late [lindex $arrivals [lindex $order end]]
  verdict $clock info [format "insertion %.1f / %.1f / %.1f ps (min / mean / max) at %d registers, skew %.1f ps" \
    $early [mean $arrivals] $late [llength $arrivals] [expr {$late - $early}]]
  detail "earliest [lindex $registers [lindex $order 0]], latest [lindex $registers [lindex $order end]]"
  if {![dict size $macro_arrivals]} {
    continue
  }
  set offsets {}
  set latest {}
  set rows {}
  dict for {macro values} $macro_arrivals {
    set arrival [tcl::mathfunc::max {*}$values]
    lappend latest $arrival
    set wrapper [regsub {\.u_macro$} $macro {}]
    if {![dict exists $pin_arrivals $wrapper]} {
      lappend rows [format "%-36s %7.1f ps, no pin registers" $macro $arrival]
      continue
    }
    set offset [expr {$arrival - [mean [dict get $pin_arrivals $wrapper]]}]
    lappend offsets $offset
    lappend rows [format "%-36s %7.1f ps, %+6.1f ps from its pin registers" $macro $arrival $offset]
  }
  set text [format "%d macros on %s at %.1f to %.1f ps" [dict size $macro_arrivals] $clock \
    [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest]]
  if {[llength $offsets] == [dict size $macro_arrivals]} {
    verdict macros info [format "%s, %+.1f to %+.1f ps from their pin registers" $text \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  } else {
    verdict macros 0 "$text, pin registers missing"
  }
  foreach row $rows {
    detail $row
  }
}

finish
