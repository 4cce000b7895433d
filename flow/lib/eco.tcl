# master and location of every instance, to find what an edit changed
proc flow_snapshot {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# instances that are new, resized or moved since the snapshot
proc flow_changed_insts {block state} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $state $name] || [dict get $state $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# legalize only what an edit added or resized: every other cell stays put
proc flow_place_changed {block state} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $state $name] && [lindex [dict get $state $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# the router's wires of every signal net on a changed instance, so that the
# detailed router connects them again
proc flow_unroute_changed {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  dict size $nets
}

# Functional ECO on a routed database
# No cell of the database moves or changes size: new cells go into the free
# sites that the fill held, beside the logic that they join, and only new
# and touched nets are routed again. The steps keep their state in the array
# flow_eco, and their figures go to out/eco.rpt.

# start of an ECO on the loaded database: new nets and cells take the
# prefix, and the fill comes out of the rows until the ECO puts it back
proc flow_eco_start {prefix out corners {fill_pattern FILLER_*}} {
  global flow_eco
  array unset flow_eco
  set flow_eco(block) [ord::get_db_block]
  set flow_eco(prefix) $prefix
  set flow_eco(out) $out
  set flow_eco(corners) $corners
  set flow_eco(rules) $::env(PLATFORM_DIR)/rcx_patterns.rules
  set flow_eco(start) [flow_snapshot $flow_eco(block)]
  set flow_eco(report) [open $out/eco.rpt w]
  set flow_eco(count) 0
  foreach name {touched rerouted removed added fill position} {
    set flow_eco($name) {}
  }

  foreach inst [$flow_eco(block) getInsts] {
    if {[string match $fill_pattern [$inst getName]]} {
      lappend flow_eco(fill) [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  flow_eco_note "fill taken out: [llength $flow_eco(fill)] cells"
  global_route -start_incremental
}

proc flow_eco_note {text} {
  global flow_eco
  puts $flow_eco(report) $text
  flush $flow_eco(report)
  flow_log $text
}

proc flow_eco_fail {text} {
  global flow_eco
  flow_eco_note "FAIL $text"
  close $flow_eco(report)
  error "eco: $text"
}

proc flow_eco_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

proc flow_eco_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

proc flow_eco_net {} {
  global flow_eco
  odb::dbNet_create $flow_eco(block) $flow_eco(prefix)_n[incr flow_eco(count)]
}

# a net whose wires go before the next route
proc flow_eco_touch {net} {
  global flow_eco
  if {[flow_eco_signal $net]} {
    dict set flow_eco(touched) [$net getName] $net
  }
}

# fan-in cones from a reference netlist, built into the layout
# The lists come from the cones of the changed registers in the reference
# netlist (the changed RTL through the unchanged synthesis script):
#   leaves: {net kind name pin}, where a cone meets the layout: kind port (an
#     input port), cell (an output pin of the layout) or new (a new register)
#   new_registers: {name master data output clock_kind clock_name}, clocked
#     by the output of a clock gate (gate) or by a port (port)
#   cells: {name master {pin net ...}}, the cone cells
#   changed_registers: {name data}, registers of the layout with a new data input
# Nets are the reference netlist's names. The logic that fed only the old
# data inputs is removed. Returns the new registers as {inst data clock_kind
# clock_name}.
proc flow_eco_cones {leaves new_registers cells changed_registers} {
  global flow_eco
  set block $flow_eco(block)
  set db [ord::get_db]

  # where the cones meet the layout
  set net_of {}
  foreach leaf $leaves {
    lassign $leaf reference kind name pin
    switch $kind {
      port {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          flow_eco_fail "no port $name"
        }
        set net [$bterm getNet]
      }
      cell {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          flow_eco_fail "no cell $name in the layout"
        }
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [flow_eco_net]
          $iterm connect $net
        }
      }
      new {
        continue
      }
    }
    dict set net_of $reference $net
  }

  # new registers, as scan flops
  set registers {}
  foreach register $new_registers {
    lassign $register name master data output clock_kind clock_name
    set twin [flow_scan_twin [$db findMaster $master] $::flow::scan_pairs]
    if {$twin eq ""} {
      flow_eco_fail "no scan flop for $master"
    }
    set inst [odb::dbInst_create $block $twin $name]
    set net [flow_eco_net]
    [$inst findITerm QN] connect $net
    dict set net_of $output $net
    lappend registers [list $inst $data $clock_kind $clock_name]
    lappend flow_eco(added) $name
  }

  # cone cells: outputs first, then inputs
  set cone {}
  set cell_count 0
  foreach cell $cells {
    lassign $cell reference master pins
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
      flow_eco_fail "no cell $master"
    }
    set inst [odb::dbInst_create $block $library_cell $flow_eco(prefix)_u[incr cell_count]]
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {![dict exists $net_of $net_name]} {
          dict set net_of $net_name [flow_eco_net]
        }
        $iterm connect [dict get $net_of $net_name]
      }
    }
    lappend cone [list $inst $pins]
    lappend flow_eco(added) [$inst getName]
  }
  foreach item $cone {
    lassign $item inst pins
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        if {![dict exists $net_of $net_name]} {
          flow_eco_fail "cone net $net_name of [$inst getName]/$pin has no driver"
        }
        $iterm connect [dict get $net_of $net_name]
      }
    }
  }

  # data inputs of the new and changed registers
  set old_nets {}
  foreach register $changed_registers {
    lassign $register name data
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flow_eco_fail "no register $name in the layout"
    }
    set iterm [$inst findITerm D]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $net_of $data]
  }
  foreach register $registers {
    lassign $register inst data
    [$inst findITerm D] connect [dict get $net_of $data]
  }
  flow_eco_note "new registers [llength $registers], cone cells $cell_count, changed registers [llength $changed_registers]"
  flow_eco_note "logic without load removed: [flow_eco_sweep $old_nets] cells"
  return $registers
}

# logic that drives nothing any more, back from the nets that lost their load
proc flow_eco_sweep {nets} {
  global flow_eco
  set count 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[catch {$net getName}] || [llength [$net getBTerms]] || [llength [flow_net_loads $net]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[flow_eco_sequential $inst] || [$inst isFixed]} {
        continue
      }
      set inputs {}
      set live 0
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {![flow_eco_signal $other]} {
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
      lappend flow_eco(removed) [$inst getName]
      odb::dbInst_destroy $inst
      incr count
      foreach other $inputs {
        flow_eco_touch $other
        lappend nets $other
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset flow_eco(touched) [$net getName]
      odb::dbNet_destroy $net
    }
  }
  return $count
}

# cells of the database whose place or orientation changed
# The repair makes room for its buffers by moving a neighbour now and then;
# with restore such a cell goes back, and legalization moves the buffer instead.
proc flow_eco_moved {label {restore 0}} {
  global flow_eco
  set moved 0
  dict for {name was} $flow_eco(start) {
    set inst [$flow_eco(block) findInst $name]
    if {$inst ne "NULL" && [list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $was 1 3]} {
      incr moved
      flow_eco_note "moved ($label): $name from [lrange $was 0 3] to [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
      if {$restore} {
        $inst setOrient [lindex $was 3]
        $inst setLocation [lindex $was 1] [lindex $was 2]
      }
    }
  }
  return $moved
}

# clock leaves below a clock net: each net of the buffer tree below it that
# reaches register clock pins, with those registers
proc flow_eco_clock_leaves {net} {
  set leaves {}
  set front [list $net]
  while {[llength $front]} {
    set front [lassign $front net]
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

proc flow_eco_mean {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [flow_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

proc flow_eco_neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![flow_eco_signal $net] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} {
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

# each movable cell to the mean position of its neighbours, a number of rounds
proc flow_eco_spread {movable rounds} {
  global flow_eco
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $movable {
      set sx 0
      set sy 0
      set n 0
      foreach other [flow_eco_neighbours $inst] {
        if {[dict exists $flow_eco(position) $other]} {
          lassign [dict get $flow_eco(position) $other] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr n
        }
      }
      if {$n} {
        dict set flow_eco(position) $inst [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
}

# every new cell placed at the mean of what it connects to, then legalized alone
# A new register then moves to the middle of the sinks of the nearest leaf
# of its clock, so that its clock wire stays as short as its neighbours',
# and the cells of its cone follow it. Returns the leaf net of each new
# register, for flow_eco_clock.
proc flow_eco_place {registers} {
  global flow_eco
  set block $flow_eco(block)

  # clocks: the leaves of the register's own clock gate, or of the clock port's tree
  set leaves_of {}
  foreach register $registers {
    lassign $register inst data clock_kind clock_name
    if {$clock_kind eq "gate"} {
      set gate [$block findInst $clock_name]
      if {$gate eq "NULL"} {
        flow_eco_fail "no clock gate $clock_name"
      }
      set root [[$gate findITerm GCLK] getNet]
    } else {
      set root [[$block findBTerm $clock_name] getNet]
    }
    set leaves [flow_eco_clock_leaves $root]
    if {![llength $leaves]} {
      flow_eco_fail "no clock leaf below $clock_name for [$inst getName]"
    }
    dict set leaves_of $inst $leaves
  }

  set movable {}
  foreach name $flow_eco(added) {
    lappend movable [$block findInst $name]
  }
  set flow_eco(position) {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      dict set flow_eco(position) $inst [flow_centre $inst]
    }
  }
  flow_eco_spread $movable 40
  set leaf_of {}
  set cone_cells {}
  foreach inst $movable {
    if {![dict exists $leaves_of $inst]} {
      lappend cone_cells $inst
      continue
    }
    if {![dict exists $flow_eco(position) $inst]} {
      flow_eco_fail "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $flow_eco(position) $inst] x y
    set best ""
    set best_distance -1
    foreach leaf [dict get $leaves_of $inst] {
      lassign $leaf net sinks
      lassign [flow_eco_mean $sinks] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $net $lx $ly]
        set best_distance $distance
      }
    }
    lassign $best net lx ly
    dict set leaf_of $inst $net
    dict set flow_eco(position) $inst [list $lx $ly]
  }
  flow_eco_spread $cone_cells 40
  foreach inst $movable {
    if {![dict exists $flow_eco(position) $inst]} {
      flow_eco_fail "[$inst getName] connects to nothing placed"
    }
    lassign [dict get $flow_eco(position) $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  flow_place_changed $block $flow_eco(start)
  flow_eco_moved placement
  set far 0
  foreach inst $movable {
    lassign [dict get $flow_eco(position) $inst] x y
    lassign [flow_centre $inst] px py
    set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
  }
  flow_eco_note [format "new cells placed: %d, farthest from its target %.2f um" [llength $movable] \
    [expr {$far / double([$block getDbUnitsPerMicron])}]]
  return $leaf_of
}

# each new register clocked from the leaf that it was placed by
proc flow_eco_clock {leaf_of} {
  global flow_eco
  set micron [expr {double([$flow_eco(block) getDbUnitsPerMicron])}]
  set farthest 0
  dict for {inst net} $leaf_of {
    [$inst findITerm CLK] connect $net
    flow_eco_touch $net
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend sinks [$iterm getInst]
      }
    }
    lassign [flow_eco_mean $sinks] lx ly
    lassign [flow_centre $inst] x y
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / $micron}]
    set farthest [expr {max($farthest, $distance)}]
    puts $flow_eco(report) "clock [$inst getName] [$net getName] [format %.2f $distance] um from the mean of its leaf"
  }
  flow_eco_note [format "new registers clocked: %d, farthest %.2f um from the mean of its leaf's sinks" \
    [dict size $leaf_of] $farthest]
}

# scan elements of a chain, the lockup latch left out
proc flow_eco_chain_length {chain} {
  set length 0
  foreach inst $chain {
    if {![string match DLL* [[$inst getMaster] getName]]} {
      incr length
    }
  }
  return $length
}

# each new flop into one of the currently shortest chains, after its nearest
# flop, and never behind a lockup latch; returns the chain lengths
proc flow_eco_scan {flops} {
  global flow_eco
  set block $flow_eco(block)
  # A chain traced to another output port than its own is cut short, and
  # would take every new flop as the shortest one.
  set chains {}
  for {set chain 0} {$chain < $::flow::scan_chains} {incr chain} {
    set members [flow_scan_chain scan_in\[$chain\]]
    set end [lindex [flow_scan_next [flow_output_net [lindex $members end]]] 1]
    if {$end ne "scan_out\[$chain\]"} {
      flow_eco_fail "chain $chain traced to $end after [llength $members] elements, not to scan_out\[$chain\]"
    }
    lappend chains $members
  }
  flow_eco_note "scan chains before: [lmap chain $chains {flow_eco_chain_length $chain}]"
  set scan_nets {}
  foreach item [lsort -index 0 -dictionary [lmap inst $flops {list [$inst getName] $inst}]] {
    set inst [lindex $item 1]
    set lengths [lmap chain $chains {flow_eco_chain_length $chain}]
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
      flow_eco_fail "chain $best_chain ends nowhere after [$previous getName]"
    }
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
    flow_eco_touch $link
    flow_eco_touch [[$previous findITerm SE] getNet]
    lappend scan_nets $old
    lset chains $best_chain [linsert [lindex $chains $best_chain] [expr {$best_index + 1}] $inst]
    puts $flow_eco(report) "scan [$inst getName] chain $best_chain after [$previous getName]"
  }
  flow_eco_note "repeaters left on old scan links removed: [flow_eco_sweep $scan_nets] cells"
  set lengths [lmap chain $chains {flow_eco_chain_length $chain}]
  flow_eco_note "scan chains after: $lengths"
  global_connect
  return $lengths
}

# Repair touches only what the ECO added: cells of the database keep their
# size and place. Ahead of routing its nets stay as they are too; after it,
# hold buffers may go on any net.
proc flow_eco_hold_start {nets} {
  global flow_eco
  foreach inst [$flow_eco(block) getInsts] {
    if {[dict exists $flow_eco(start) [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  if {$nets} {
    foreach net [$flow_eco(block) getNets] {
      if {![dict exists $flow_eco(touched) [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
}

proc flow_eco_free_start {} {
  global flow_eco
  foreach inst [$flow_eco(block) getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$flow_eco(block) getNets] {
    $net setDoNotTouch 0
  }
}

# cells that a repair added or resized, and their nets, join the ECO
proc flow_eco_take_changes {state label} {
  global flow_eco
  flow_eco_moved $label 1
  flow_place_changed $flow_eco(block) $state
  if {[flow_eco_moved legalization]} {
    flow_eco_fail "legalization moved cells of the database"
  }
  set changed [flow_changed_insts $flow_eco(block) $state]
  foreach inst $changed {
    lappend flow_eco(added) [$inst getName]
    foreach iterm [$inst getITerms] {
      flow_eco_touch [$iterm getNet]
    }
  }
  return [llength $changed]
}

# incremental route: the wires of the touched nets go, and global and
# detailed routing connect them again
proc flow_eco_route {label} {
  global flow_eco
  set count 0
  dict for {name net} $flow_eco(touched) {
    if {[catch {$net getWire} wire]} {
      continue
    }
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
    dict set flow_eco(rerouted) $name 1
  }
  flow_eco_note "$label: [dict size $flow_eco(touched)] nets to route, $count of them had wires"
  set flow_eco(touched) {}
  global_route -end_incremental
  detailed_route -output_drc $flow_eco(out)/drc.rpt -verbose 0
}

# worst slack at every corner, on estimates or on the extraction; returns
# the worst setup and hold slack
proc flow_eco_timing {label {extracted 1}} {
  global flow_eco
  set out $flow_eco(out)
  if {$extracted} {
    extract_parasitics -ext_model_file $flow_eco(rules)
    write_spef $out/eco_$label.spef
    foreach corner $flow_eco(corners) {
      read_spef -corner $corner $out/eco_$label.spef
    }
  } else {
    estimate_parasitics -placement
  }
  set line "$label:"
  foreach corner $flow_eco(corners) {
    append line [format " %s setup %.1f hold %.1f ps;" $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  flow_eco_note $line
  report_checks -path_delay max -group_path_count 5 -format end > $out/eco_${label}_setup.rpt
  report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $out/eco_${label}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $out/eco_${label}_hold.rpt
  list [worst_slack -max] [worst_slack -min]
}

# the new logic sized and buffered on placement estimates and routed, then
# repaired on the extraction and routed again where timing still fails
proc flow_eco_repair_route {} {
  global flow_eco
  foreach name $flow_eco(added) {
    foreach iterm [[$flow_eco(block) findInst $name] getITerms] {
      flow_eco_touch [$iterm getNet]
    }
  }
  flow_eco_timing placed 0
  set state [flow_snapshot $flow_eco(block)]
  flow_eco_hold_start 1
  repair_design -slew_margin $::flow::slew_margin -cap_margin $::flow::cap_margin
  repair_timing -setup -setup_margin $::flow::setup_margin -skip_cell_moves -skip_placing_again
  flow_eco_free_start
  flow_eco_note "repair on estimates: [flow_eco_take_changes $state estimates] cells new or resized"
  flow_eco_timing placed_repaired 0
  flow_eco_route "first route"

  lassign [flow_eco_timing routed] setup hold
  if {$setup < 0 || $hold < $::flow::hold_margin} {
    set state [flow_snapshot $flow_eco(block)]
    flow_eco_hold_start 0
    global_route -start_incremental
    if {$hold < $::flow::hold_margin} {
      repair_timing -hold -hold_margin $::flow::hold_margin -skip_cell_moves -skip_placing_again
    }
    if {$setup < 0} {
      repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
    }
    flow_eco_free_start
    flow_eco_note "repair on the extraction: [flow_eco_take_changes $state extraction] cells new or resized"
    flow_eco_route "second route"
    lassign [flow_eco_timing repaired] setup hold
  }
  if {$setup < 0 || $hold < 0} {
    flow_eco_fail [format "timing still fails after repair: setup %.1f ps, hold %.1f ps" $setup $hold]
  }
}

# fill back where no new cell stands, new fill in the gaps, and the
# placement and routes checked
proc flow_eco_finish_rows {fill_prefix} {
  global flow_eco
  set block $flow_eco(block)
  set db [ord::get_db]
  set grid 2000
  set taken {}
  foreach name $flow_eco(added) {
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
  set flow_eco(fill_removed) {}
  foreach item $flow_eco(fill) {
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
      lappend flow_eco(fill_removed) $name
      continue
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr put_back
  }
  filler_placement -prefix $fill_prefix $::flow::fillers
  global_connect
  flow_eco_note "fill: $put_back cells back in place, [llength $flow_eco(fill_removed)] under new cells removed"
  if {[catch {check_placement} message]} {
    flow_eco_fail "placement is not legal: $message"
  }

  # no router violation and no unrouted net
  set handle [open $flow_eco(out)/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  if {$violations} {
    flow_eco_fail "$violations router violations"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[flow_eco_signal $net] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    flow_eco_fail "[llength $unrouted] nets without wires: [lrange $unrouted 0 4]"
  }
}

# cells that the ECO added, resized or removed, one a line in out/eco_cells.txt,
# for the frozen check's exceptions; no cell of the database may have moved
# or changed size
proc flow_eco_cell_lists {fill_prefix} {
  global flow_eco
  set moved [flow_eco_moved final]
  set final_names {}
  set added_cells {}
  set resized_cells {}
  foreach inst [$flow_eco(block) getInsts] {
    set name [$inst getName]
    dict set final_names $name 1
    if {![dict exists $flow_eco(start) $name]} {
      if {![string match ${fill_prefix}* $name]} {
        lappend added_cells $name
      }
    } elseif {[lindex [dict get $flow_eco(start) $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized_cells $name
    }
  }
  set removed_cells {}
  dict for {name was} $flow_eco(start) {
    if {![dict exists $final_names $name]} {
      lappend removed_cells $name
    }
  }
  set lists [open $flow_eco(out)/eco_cells.txt w]
  puts $lists "# cells that the functional ECO added, resized or removed"
  foreach {kind names} [list added $added_cells resized $resized_cells removed $removed_cells] {
    foreach name [lsort $names] {
      puts $lists "$kind $name"
    }
  }
  close $lists
  set new_fill [llength [lsearch -all -glob [dict keys $final_names] ${fill_prefix}*]]
  flow_eco_note "nets routed again in all: [dict size $flow_eco(rerouted)]"
  flow_eco_note "cells added [llength $added_cells] and fill $new_fill, resized [llength $resized_cells],\
    removed [llength $removed_cells] ([llength $flow_eco(fill_removed)] of them fill), start cells moved $moved"
  if {$moved || [llength $resized_cells]} {
    flow_eco_fail "cells of the database moved ($moved) or resized ([llength $resized_cells])"
  }
}
