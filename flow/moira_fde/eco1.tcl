# functional ECO on the released routed database: the symbol clip flags of release 1.1
# The changed registers' fan-in cones come from the reference netlist
# (scripts/eco_cones.py). No cell of the release moves: new cells go into
# the free sites that the fill held, beside the logic that they join, and
# only new and touched nets are routed again.
source $::env(FLOW_BLOCK)/setup.tcl
source $::env(ECO_CONES)

flow_load_stage $::env(ECO_START_DB) {slow typical fast} 1
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_DIR)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $::flow::signal_layers -clock $::flow::clock_layers
set_global_routing_layer_adjustment $::flow::signal_layers $::flow::route_adjustment
set start [flow_snapshot $block]
set report [open $out/eco.rpt w]

proc eco_note {text} {
  puts $::report $text
  flush $::report
  flow_log $text
}

proc eco_fail {text} {
  eco_note "FAIL $text"
  close $::report
  error "eco: $text"
}

proc eco_sequential {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]
}

proc eco_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

set eco_count 0
proc eco_net {} {
  odb::dbNet_create $::block eco1_n[incr ::eco_count]
}

# nets whose wires go, and cells that the ECO adds or removes
set touched {}
set rerouted {}
set removed {}
set added {}
proc eco_touch {net} {
  if {[eco_signal $net]} {
    dict set ::touched [$net getName] $net
  }
}

# fill out of the rows, kept to be put back where no new cell stands
set fill {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
eco_note "fill taken out: [llength $fill] cells"
global_route -start_incremental

# where the cones meet the layout
set net_of {}
foreach leaf $eco_leaves {
  lassign $leaf refnet kind name pin
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        eco_fail "no port $name"
      }
      set net [$bterm getNet]
    }
    cell {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        eco_fail "no cell $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco_net]
        $iterm connect $net
      }
    }
    new {
      continue
    }
  }
  dict set net_of $refnet $net
}

# new registers, as scan flops
set new_registers {}
foreach register $eco_new_registers {
  lassign $register name master data output clock_kind clock_name
  set twin [flow_scan_twin [$db findMaster $master] $::flow::scan_pairs]
  if {$twin eq ""} {
    eco_fail "no scan flop for $master"
  }
  set inst [odb::dbInst_create $block $twin $name]
  set net [eco_net]
  [$inst findITerm QN] connect $net
  dict set net_of $output $net
  lappend new_registers [list $inst $data $clock_kind $clock_name]
  lappend added $name
}

# cone cells: outputs first, then inputs
set cone {}
set cell_count 0
foreach cell $eco_cells {
  lassign $cell refname master pins
  set library_cell [$db findMaster $master]
  if {$library_cell eq "NULL"} {
    eco_fail "no cell $master"
  }
  set inst [odb::dbInst_create $block $library_cell eco1_u[incr cell_count]]
  foreach {pin refnet} $pins {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      if {![dict exists $net_of $refnet]} {
        dict set net_of $refnet [eco_net]
      }
      $iterm connect [dict get $net_of $refnet]
    }
  }
  lappend cone [list $inst $pins]
  lappend added [$inst getName]
}
foreach item $cone {
  lassign $item inst pins
  foreach {pin refnet} $pins {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      if {![dict exists $net_of $refnet]} {
        eco_fail "cone net $refnet of [$inst getName]/$pin has no driver"
      }
      $iterm connect [dict get $net_of $refnet]
    }
  }
}

# data inputs of the new and changed registers
set old_nets {}
foreach register $eco_changed_registers {
  lassign $register name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no register $name in the layout"
  }
  set iterm [$inst findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_of $data]
}
foreach register $new_registers {
  lassign $register inst data
  [$inst findITerm D] connect [dict get $net_of $data]
}

# logic that drives nothing any more, back from the nets that lost their load
proc eco_sweep {nets} {
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[catch {$net getName}] || [llength [$net getBTerms]] || [llength [flow_net_loads $net]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[eco_sequential $inst] || [$inst isFixed]} {
        continue
      }
      set inputs {}
      set live 0
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {![eco_signal $other]} {
          continue
        }
        if {[[$pin getMTerm] getIoType] eq "OUTPUT"} {
          if {$other ne $net && ([llength [$other getBTerms]] || [llength [flow_net_loads $other]])} {
            set live 1
          }
        } else {
          lappend inputs $other
        }
      }
      if {$live} {
        continue
      }
      lappend ::removed [$inst getName]
      odb::dbInst_destroy $inst
      incr count
      foreach other $inputs {
        eco_touch $other
        lappend nets $other
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $count
}
eco_note "logic without load removed: [eco_sweep $old_nets] cells"

# start cells whose place or orientation changed
# The repair makes room for its buffers by moving a neighbour now and then;
# such a cell goes back, and legalization moves the buffer instead.
proc eco_moved {label {restore 0}} {
  set moved 0
  dict for {name was} $::start {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $was 1 3]} {
      incr moved
      eco_note "moved ($label): $name from [lrange $was 0 3] to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      if {$restore} {
        $inst setOrient [lindex $was 3]
        $inst setLocation [lindex $was 1] [lindex $was 2]
      }
    }
  }
  return $moved
}

# clocks: a leaf of the register's own clock gate, or of the ungated clock tree
proc eco_clock_leaves {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set sinks {}
    foreach load [flow_net_loads $net] {
      lassign $load inst pin
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend front [[flow_output_term $inst] getNet]
      } elseif {$pin eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc eco_mean {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [flow_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

set leaves_of {}
foreach register $new_registers {
  lassign $register inst data clock_kind clock_name
  if {$clock_kind eq "gate"} {
    set gate [$block findInst $clock_name]
    if {$gate eq "NULL"} {
      eco_fail "no clock gate $clock_name"
    }
    set root [[$gate findITerm GCLK] getNet]
  } else {
    set root [[$block findBTerm $clock_name] getNet]
  }
  set leaves [eco_clock_leaves $root]
  if {![llength $leaves]} {
    eco_fail "no clock leaf below $clock_name for [$inst getName]"
  }
  dict set leaves_of $inst $leaves
}

# place each new cell at the mean of what it connects to, then legalize them alone
# A new register then moves to the middle of the sinks of the nearest leaf of
# its clock, so that its clock wire stays as short as its neighbours', and
# the cells of its cone follow it.
proc eco_neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![eco_signal $net] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}

proc eco_spread {movable rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movable {
      set sx 0
      set sy 0
      set n 0
      foreach other [eco_neighbours $inst] {
        if {[dict exists $::position $other]} {
          lassign [dict get $::position $other] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr n
        }
      }
      if {$n} {
        dict set ::position $inst [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
}

set movable {}
foreach name $added {
  lappend movable [$block findInst $name]
}
set position {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set position $inst [flow_centre $inst]
  }
}
eco_spread $movable 40
set leaf_of {}
set cone_cells {}
foreach inst $movable {
  if {![dict exists $leaves_of $inst]} {
    lappend cone_cells $inst
    continue
  }
  if {![dict exists $position $inst]} {
    eco_fail "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $position $inst] x y
  set best ""
  set best_distance -1
  foreach leaf [dict get $leaves_of $inst] {
    lassign $leaf net sinks
    lassign [eco_mean $sinks] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $net $lx $ly]
      set best_distance $distance
    }
  }
  lassign $best net lx ly
  dict set leaf_of $inst $net
  dict set position $inst [list $lx $ly]
}
eco_spread $cone_cells 40
foreach inst $movable {
  if {![dict exists $position $inst]} {
    eco_fail "[$inst getName] connects to nothing placed"
  }
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
flow_place_changed $block $start
eco_moved placement
set far 0
foreach inst $movable {
  lassign [dict get $position $inst] x y
  lassign [flow_centre $inst] px py
  set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
}
eco_note [format "new cells placed: %d, farthest from its target %.2f um" [llength $movable] \
  [expr {$far / double([$block getDbUnitsPerMicron])}]]

# each new register on the leaf that it was placed by
set farthest 0
foreach register $new_registers {
  set inst [lindex $register 0]
  set net [dict get $leaf_of $inst]
  [$inst findITerm CLK] connect $net
  eco_touch $net
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks [$iterm getInst]
    }
  }
  lassign [eco_mean $sinks] lx ly
  lassign [flow_centre $inst] x y
  set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double([$block getDbUnitsPerMicron])}]
  set farthest [expr {max($farthest, $distance)}]
  puts $report "clock [$inst getName] [$net getName] [format %.2f $distance] um from the mean of its leaf"
}
eco_note [format "new registers clocked: %d, farthest %.2f um from the mean of its leaf's sinks" [llength $new_registers] $farthest]

# scan: each new flop after the nearest flop of the currently shortest chains,
# never behind a lockup latch
set chains {}
for {set chain 0} {$chain < $::flow::scan_chains} {incr chain} {
  lappend chains [flow_scan_chain scan_in\[$chain\]]
}
proc eco_chain_length {chain} {
  set length 0
  foreach inst $chain {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      incr length
    }
  }
  return $length
}
eco_note "scan chains before: [lmap chain $chains {eco_chain_length $chain}]"
set scan_nets {}
foreach register [lsort -index 0 -dictionary [lmap item $new_registers {list [[lindex $item 0] getName] [lindex $item 0]}]] {
  set inst [lindex $register 1]
  set lengths [lmap chain $chains {eco_chain_length $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  lassign [flow_centre $inst] x y
  set best_chain -1
  set best_index -1
  set best_distance -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $lengths $index] != $shortest} {
      continue
    }
    set position 0
    foreach member [lindex $chains $index] {
      if {[string match DLL* [[$member getMaster] getName]]} {
        break
      }
      lassign [flow_centre $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_chain $index
        set best_index $position
        set best_distance $distance
      }
      incr position
    }
  }
  set previous [lindex $chains $best_chain $best_index]
  set link [flow_output_net $previous]
  lassign [flow_scan_next $link] kind next
  set output [[flow_output_term $inst] getNet]
  if {$kind eq "cell"} {
    set input [$next findITerm SI]
    if {$input eq "NULL"} {
      set input [$next findITerm D]
    }
    set old [$input getNet]
    $input disconnect
    $input connect $output
  } elseif {$kind eq "port"} {
    set bterm [$block findBTerm $next]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $output
  } else {
    eco_fail "chain $best_chain ends nowhere after [$previous getName]"
  }
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  eco_touch $link
  eco_touch [[$previous findITerm SE] getNet]
  lappend scan_nets $old
  lset chains $best_chain [linsert [lindex $chains $best_chain] [expr {$best_index + 1}] $inst]
  puts $report "scan [$inst getName] chain $best_chain after [$previous getName]"
}
eco_note "repeaters left on old scan links removed: [eco_sweep $scan_nets] cells"
set lengths [lmap chain $chains {eco_chain_length $chain}]
eco_note "scan chains after: $lengths"
set chain_file [open $out/scan_chains.rpt w]
puts $chain_file "chains $::flow::scan_chains"
puts $chain_file "lengths $lengths"
close $chain_file
global_connect

# Repair touches only what the ECO added: cells of the release keep their
# size and place. Ahead of routing the nets of the release stay as they are
# too; after it, hold buffers may go on any net.
proc eco_hold_release {nets} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {$nets} {
    foreach net [$::block getNets] {
      if {![dict exists $::touched [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

proc eco_free_release {} {
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
}

# cells that a repair added or resized, and their nets, join the ECO
proc eco_take_changes {state label} {
  eco_moved $label 1
  flow_place_changed $::block $state
  if {[eco_moved legalization]} {
    eco_fail "legalization moved cells of the release"
  }
  set changed [flow_changed_insts $::block $state]
  foreach inst $changed {
    lappend ::added [$inst getName]
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
  }
  return [llength $changed]
}

proc eco_unroute {} {
  set count 0
  dict for {name net} $::touched {
    if {[catch {$net getWire} wire]} {
      dict unset ::touched $name
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc eco_route {label} {
  eco_note "$label: [dict size $::touched] nets to route, [eco_unroute] of them had wires"
  foreach name [dict keys $::touched] {
    dict set ::rerouted $name 1
  }
  set ::touched {}
  global_route -end_incremental
  detailed_route -output_drc $::out/drc.rpt -verbose 0
}

# every endpoint at every corner, on estimates or on the extraction
proc eco_timing {label {extracted 1}} {
  if {$extracted} {
    extract_parasitics -ext_model_file $::rules
    write_spef $::out/eco_$label.spef
    foreach corner {slow typical fast} {
      read_spef -corner $corner $::out/eco_$label.spef
    }
  } else {
    estimate_parasitics -placement
  }
  set line "$label:"
  foreach corner {slow typical fast} {
    append line [format " %s setup %.1f hold %.1f ps;" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  eco_note $line
  report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::out/eco_${label}_setup.rpt
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $::out/eco_${label}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format end > $::out/eco_${label}_hold.rpt
  list [worst_slack -max] [worst_slack -min]
}

# the new logic sized and buffered on placement estimates, ahead of routing
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    eco_touch [$iterm getNet]
  }
}
eco_timing placed 0
set state [flow_snapshot $block]
eco_hold_release 1
repair_design -slew_margin $::flow::slew_margin -cap_margin $::flow::cap_margin
repair_timing -setup -setup_margin $::flow::setup_margin -skip_cell_moves -skip_placing_again
eco_free_release
eco_note "repair on estimates: [eco_take_changes $state estimates] cells new or resized"
eco_timing placed_repaired 0
eco_route "first route"

# what still fails on the extraction, then routed again
lassign [eco_timing routed] setup hold
if {$setup < 0 || $hold < $::flow::hold_margin} {
  set state [flow_snapshot $block]
  eco_hold_release 0
  global_route -start_incremental
  if {$hold < $::flow::hold_margin} {
    repair_timing -hold -hold_margin $::flow::hold_margin -skip_cell_moves -skip_placing_again
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
  }
  eco_free_release
  eco_note "repair on the extraction: [eco_take_changes $state extraction] cells new or resized"
  eco_route "second route"
  lassign [eco_timing repaired] setup hold
}
if {$setup < 0 || $hold < 0} {
  eco_fail [format "timing still fails after repair: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# fill back, but under the new cells
set grid 2000
set taken {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / $grid}]} {$bin <= [$box xMax] / $grid} {incr bin} {
    dict lappend taken "[$box yMin] $bin" [list [$box xMin] [$box xMax]]
  }
}
set put_back 0
set fill_removed {}
foreach item $fill {
  lassign $item name master x y orient
  set library_cell [$db findMaster $master]
  set x2 [expr {$x + [$library_cell getWidth]}]
  set clash 0
  for {set bin [expr {$x / $grid}]} {$bin <= $x2 / $grid && !$clash} {incr bin} {
    if {[dict exists $taken "$y $bin"]} {
      foreach span [dict get $taken "$y $bin"] {
        lassign $span a b
        if {$a < $x2 && $b > $x} {
          set clash 1
          break
        }
      }
    }
  }
  if {$clash} {
    lappend fill_removed $name
    continue
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr put_back
}
filler_placement -prefix ECO1_FILL_ $::flow::fillers
global_connect
eco_note "fill: $put_back cells back in place, [llength $fill_removed] under new cells removed"
set illegal [catch {check_placement} message]
if {$illegal} {
  eco_fail "placement is not legal: $message"
}

# no router violation and no unrouted net
set handle [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations} {
  eco_fail "$violations router violations"
}
set unrouted {}
foreach net [$block getNets] {
  if {[eco_signal $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  eco_fail "[llength $unrouted] nets without wires: [lrange $unrouted 0 4]"
}

# what the frozen check lists as exceptions
set moved [eco_moved final]
set final_names {}
set added_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set final_names $name 1
  if {![dict exists $start $name]} {
    if {![string match ECO1_FILL_* $name]} {
      lappend added_cells $name
    }
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized_cells $name
  }
}
set removed_cells {}
dict for {name was} $start {
  if {![dict exists $final_names $name]} {
    lappend removed_cells $name
  }
}
set lists [open $out/eco_cells.txt w]
puts $lists "# cells that the functional ECO added, resized or removed; generated by flow/moira_fde/eco1.tcl"
foreach {kind names} [list added $added_cells resized $resized_cells removed $removed_cells] {
  foreach name [lsort $names] {
    puts $lists "$kind $name"
  }
}
close $lists
set new_fill [llength [lsearch -all -glob [dict keys $final_names] ECO1_FILL_*]]
eco_note "nets routed again in all: [dict size $rerouted]"
eco_note "cells added [llength $added_cells] and fill $new_fill, resized [llength $resized_cells], removed [llength $removed_cells] ([llength $fill_removed] of them fill), start cells moved $moved"
if {$moved || [llength $resized_cells]} {
  eco_fail "cells of the release moved ($moved) or resized ([llength $resized_cells])"
}

write_verilog $out/$::env(DESIGN).v
flow_save_stage $out 1
extract_parasitics -ext_model_file $rules
write_spef $out/$::env(DESIGN).spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $out/$::env(DESIGN).spef
}
set line "final:"
foreach corner {slow typical fast} {
  append line [format " %s setup %.1f hold %.1f ps;" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
eco_note $line
close $report
