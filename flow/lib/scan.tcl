proc flow_scan_twin {master pairs} {
  set name [$master getName]
  foreach {plain scan} $pairs {
    if {[string match ${plain}_* $name]} {
      set corner [string range $name [string length $plain] end]
      return [[ord::get_db] findMaster $scan$corner]
    }
  }
  return ""
}

proc flow_output_term {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "flow: [$inst getName] has no output"
}

# net on an output pin, made when the pin drives nothing yet
proc flow_output_net {inst} {
  set iterm [flow_output_term $inst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc flow_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# swap each flop for its scan twin, keeping name, nets and place
proc flow_scan_swap {pairs enable_port} {
  set block [ord::get_db_block]
  set enable [flow_port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [flow_scan_twin [$inst getMaster] $pairs]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

proc flow_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# south-to-north and back in an even number of columns, so that a chain
# starts and ends on the south edge
proc flow_scan_serpentine {flops columns} {
  set items {}
  foreach inst $flops {
    lappend items [list {*}[flow_centre $inst] $inst]
  }
  set items [lsort -integer -index 0 $items]
  set count [llength $items]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set part [lsort -integer -index 1 [lrange $items $first $last]]
    if {$column % 2} {
      set part [lreverse $part]
    }
    foreach item $part {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# greedy walk from a point through the remaining flops
proc flow_scan_walk {flops x y} {
  set left $flops
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $left {
      lassign [flow_centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    lassign [flow_centre $inst] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

proc flow_scan_connect {order in_port out_port} {
  set block [ord::get_db_block]
  set previous [flow_port_net $in_port]
  foreach inst $order {
    set input [$inst findITerm SI]
    if {$input eq "NULL"} {
      set input [$inst findITerm D]
    }
    $input connect $previous
    set previous [flow_output_net $inst]
  }

  # the port's constant driver goes
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [llength [$inst getITerms]] <= 3} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

# chains by location, lengths within one
# The tail flops (another clock) close chain tail_chain, behind a lockup
# latch on the clock of the flop before it. No chain ends on a flop that
# matches avoid_last (a synchronizer's first stage).
proc flow_scan_stitch {flops tail tail_chain chains in_ports out_ports lockup_master columns avoid_last} {
  set block [ord::get_db_block]
  set total [expr {[llength $flops] + [llength $tail]}]
  set items {}
  foreach inst $flops {
    lappend items [list [lindex [flow_centre $inst] 0] $inst]
  }
  set flops [lmap item [lsort -integer -index 0 $items] {lindex $item 1}]
  if {![llength $tail]} {
    set tail_chain -1
  }

  set ports_in [flow_scan_ports_by_x $in_ports]
  set ports_out [flow_scan_ports_by_x $out_ports]
  set start 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    set own [expr {$chain == $tail_chain ? $length - [llength $tail] : $length}]
    set part [lrange $flops $start [expr {$start + $own - 1}]]
    incr start $own
    set order [flow_scan_serpentine $part $columns]
    if {$chain == $tail_chain} {
      set last [lindex $order end]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$chain]
      lassign [flow_centre $last] x y
      set walk [flow_scan_walk $tail $x $y]
      [$latch findITerm D] connect [flow_output_net $last]
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      $latch setLocation {*}[flow_centre [lindex $walk 0]]
      $latch setPlacementStatus PLACED
      set order [concat $order [list $latch] $walk]
    }
    set order [flow_scan_fix_end $order $avoid_last]
    flow_scan_connect $order [lindex $ports_in $chain] [lindex $ports_out $chain]
    lappend lengths [expr {[llength $order] - ($chain == $tail_chain ? 1 : 0)}]
  }
  return $lengths
}

# swap the last flop with the nearest one before it that may end the chain,
# never across the lockup latch
proc flow_scan_fix_end {order pattern} {
  set last [expr {[llength $order] - 1}]
  set moved [lindex $order $last]
  if {![string match $pattern [$moved getName]]} {
    return $order
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      break
    }
    if {![string match $pattern [$inst getName]]} {
      lset order $last $inst
      lset order $index $moved
      break
    }
  }
  return $order
}

proc flow_scan_ports_by_x {names} {
  set block [ord::get_db_block]
  set items {}
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend items [list [$box xMin] $name]
  }
  lmap item [lsort -integer -index 0 $items] {lindex $item 1}
}

# instances that a net feeds, as {inst pin} pairs
proc flow_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc flow_is_repeater {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# next chain element after a net: the scan input or lockup latch that it
# reaches through buffers and inverters, or the scan output port
proc flow_scan_next {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach load [flow_net_loads $net] {
      lassign $load inst pin
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
        return [list cell $inst]
      }
      if {[flow_is_repeater $inst]} {
        lappend front [[flow_output_term $inst] getNet]
      }
    }
  }
  return {}
}

# chain elements from a scan input port to its scan output port
proc flow_scan_chain {in_port} {
  set net [[[ord::get_db_block] findBTerm $in_port] getNet]
  set chain {}
  while 1 {
    lassign [flow_scan_next $net] kind item
    if {$kind ne "cell"} {
      break
    }
    lappend chain $item
    set net [[flow_output_term $item] getNet]
  }
  if {$kind ne "port"} {
    error "flow: chain from $in_port ends without a scan output"
  }
  return $chain
}

# clock-tree path of a register, root first, and its leaf driver
proc flow_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return $path
}

# Reorder the flops between the first and last of each chain segment so that
# flops on one clock-tree leaf follow each other and leaves follow the tree's
# own order. The stitch by location crosses leaf clusters wherever a column
# passes one, and each crossing is a shift path whose two clocks share
# little of the tree, which hold repair then buffers.
proc flow_scan_order_by_leaf {segment} {
  if {[llength $segment] < 4} {
    return $segment
  }
  set first [lindex $segment 0]
  set last [lindex $segment end]
  set groups {}
  foreach inst [lrange $segment 1 end-1] {
    dict lappend groups [join [flow_clock_path $inst] /] $inst
  }
  set order [list $first]
  lassign [flow_centre $first] x y
  foreach key [lsort [dict keys $groups]] {
    set walk [flow_scan_walk [dict get $groups $key] $x $y]
    lappend order {*}$walk
    lassign [flow_centre [lindex $walk end]] x y
  }
  lappend order $last
  return $order
}

# restitch every chain in leaf order, keeping its members, its ends and the
# lockup latch, and remove the repeaters that only fed the old scan inputs
proc flow_scan_restitch {in_ports} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after 0
  foreach port $in_ports {
    set chain [flow_scan_chain $port]
    set segments {}
    set segment {}
    foreach inst $chain {
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend segments $segment [list $inst]
        set segment {}
      } else {
        lappend segment $inst
      }
    }
    lappend segments $segment
    foreach segment $segments {
      set order [flow_scan_order_by_leaf $segment]
      incr crossings_before [flow_scan_leaf_changes $segment]
      incr crossings_after [flow_scan_leaf_changes $order]
      if {$order eq $segment} {
        continue
      }
      for {set index 1} {$index < [llength $order]} {incr index} {
        set input [[lindex $order $index] findITerm SI]
        $input disconnect
        $input connect [flow_output_net [lindex $order [expr {$index - 1}]]]
      }
    }
  }

  # repeaters left without loads
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![flow_is_repeater $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[flow_output_term $inst] getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [flow_net_loads $net]])} {
        continue
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  list $crossings_before $crossings_after $removed
}

proc flow_scan_leaf_changes {order} {
  set changes 0
  set previous ""
  foreach inst $order {
    set leaf [lindex [flow_clock_path $inst] end]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}
