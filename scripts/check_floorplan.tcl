# floorplan and scan targets on the placed design
source $::env(FLOW_BLOCK)/setup.tcl
flow_read_libraries slow
set check_db [flow_env CHECK_DB $::env(PLACE_DB)]
read_db $check_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set lines {}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc verdict {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# outline, frozen with the RTL
set width [um [$core dx]]
set height [um [$core dy]]
set frozen [llength $::flow::core_size]
set as_frozen [expr {!$frozen || (abs($width - [lindex $::flow::core_size 0]) < 0.001 && abs($height - [lindex $::flow::core_size 1]) < 0.001)}]
verdict outline [expr {$as_frozen && $height >= $::flow::min_core_height - 0.01 && abs($width / $height - $::flow::aspect) <= 0.2}] \
  [format "core %.3f x %.3f um, %.2f:1, at least %.1f um high%s" $width $height [expr {$width / $height}] \
  $::flow::min_core_height [expr {$frozen ? ", frozen at $::flow::core_size" : ""}]]

# Against the frozen core the start may fall as the RTL changes, never rise
# past the setting by more than a point.
set start_file [flow_env CHECK_OUTLINE [file join [file dirname [file dirname $::env(PLACE_DB)]] floorplan outline.rpt]]
set start 0.0
if {[file exists $start_file]} {
  set handle [open $start_file]
  regexp {utilization ([0-9.]+) %} [read $handle] -> start
  close $handle
}
set setting [expr {100.0 * $::flow::utilization}]
set start_ok [expr {$start > 0 && $start <= $setting + 1.0 && ($frozen || $start >= $setting - 1.0)}]
verdict start_utilization $start_ok \
  [format "%.1f %% of the core at the floorplan (setting %.0f %%%s)" $start $setting [expr {$frozen ? ", at most one point over" : ""}]]

# placed cells
# Fill, which a routed database holds, takes no part in the utilization.
set cell_area 0
set macros {}
set taps {}
set cells {}
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|ECO1_FILL)_} [$inst getName]]} {
    incr fill
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}
set placed [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
verdict placed_utilization [expr {$placed <= 75.0}] [format "%.1f %% of the core after placement (at most 75)%s" $placed \
  [expr {$fill ? ", $fill fill cells left out" : ""}]]

# macros: orientation, grid, pin channels
set m4 [$tech findLayer M4]
set track [$block findTrackGrid $m4]
set track_origin [lindex [$track getGridY] 0]
set track_step [expr {[lindex [$track getGridY] 1] - $track_origin}]
set halo [expr {round($::flow::macro_halo * $dbu)}]
set channel_least [expr {round(14.0 * $dbu)}]
set bad_orient {}
set off_grid {}
set narrow {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend bad_orient $name:$orient
    continue
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend bad_orient $name:[$inst getPlacementStatus]
  }

  # the pins sit 0.108 um above a multiple of 0.096 um from the macro's foot
  if {([$box yMin] + 108 - $track_origin) % $track_step != 0} {
    lappend off_grid $name
  }

  # free room in front of the pin edge, up to the next macro or the core edge
  if {$orient eq "R0"} {
    set front [expr {[$box xMin] - [$core xMin]}]
  } else {
    set front [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$oy1 <= [$box yMin] || $oy0 >= [$box yMax]} {
      continue
    }
    if {$orient eq "R0" && $ox1 <= [$box xMin]} {
      set front [expr {min($front, [$box xMin] - $ox1)}]
    }
    if {$orient eq "MY" && $ox0 >= [$box xMax]} {
      set front [expr {min($front, $ox0 - [$box xMax])}]
    }
  }
  if {$front < $channel_least} {
    lappend narrow [format "%s:%.1f" $name [um $front]]
  }
}
verdict macro_orientation [expr {![llength $bad_orient]}] \
  "[llength $macros] macros, pins west (R0) or east (MY), fixed [join $bad_orient]"
verdict macro_grid [expr {![llength $off_grid]}] "M4 pins on track [join $off_grid]"
verdict pin_channels [expr {![llength $narrow]}] "at least 14 um before every pin edge [join $narrow]"

# keep-outs: no cell inside a macro's halo
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {[$box xMax] > $ox0 - $halo && [$box xMin] < $ox1 + $halo && [$box yMax] > $oy0 - $halo && [$box yMin] < $oy1 + $halo} {
      incr intruders
      break
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within [um $halo] um of a macro"

# taps: each of a cell's two wells reaches a tap within the kit's distance,
# in its own row or in the row that shares that well
set reach [expr {round(30.0 * $dbu)}]
set rows {}
foreach inst $taps {
  lassign [$inst getLocation] x y
  dict lappend rows $y $x
}
foreach y [dict keys $rows] {
  dict set rows $y [lsort -integer [dict get $rows $y]]
}
proc tap_near {rows y x reach} {
  if {![dict exists $rows $y]} {
    return 0
  }
  set row [dict get $rows $y]
  set index [lsearch -sorted -integer -bisect $row $x]
  foreach neighbour [list $index [expr {$index + 1}]] {
    if {$neighbour >= 0 && $neighbour < [llength $row] && abs([lindex $row $neighbour] - $x) < $reach} {
      return 1
    }
  }
  return 0
}
set untapped 0
foreach inst $cells {
  set box [$inst getBBox]
  set y [$box yMin]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set own [tap_near $rows $y $x $reach]
  set below [expr {$own || [tap_near $rows [expr {$y - [$box dy]}] $x $reach]}]
  set above [expr {$own || [tap_near $rows [expr {$y + [$box dy]}] $x $reach]}]
  if {!($below && $above)} {
    incr untapped
  }
}
verdict taps [expr {$untapped == 0}] "$untapped of [llength $cells] cells with a well beyond 30 um of a tap"

# spine and register port: most cells of each unit inside its region, with
# 2 um for legalisation
proc share_inside {patterns box} {
  lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
  set slack [expr {round(2.0 * $::dbu)}]
  set count 0
  set inside 0
  foreach inst $::cells {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        incr count
        lassign [$inst getLocation] x y
        if {$x >= $x0 - $slack && $x <= $x1 + $slack && $y >= $y0 - $slack && $y <= $y1 + $slack} {
          incr inside
        }
        break
      }
    }
  }
  expr {100.0 * $inside / max(1, $count)}
}
set spine [flow_spine_box $block]
set share [share_inside $::flow::spine_cells $spine]
verdict spine [expr {$share >= 90.0}] [format "%.1f %% of %s in x %.1f to %.1f, y %.1f to %.1f (at least 90)" \
  $share $::flow::spine_cells {*}[lmap index {0 2 1 3} {lindex $spine $index}]]
set port [flow_port_box $block]
set share [share_inside $::flow::port_cells $port]
verdict register_port [expr {$share >= 90.0}] [format "%.1f %% of %s in x %.1f to %.1f, y %.1f to %.1f (at least 90)" \
  $share $::flow::port_cells {*}[lmap index {0 2 1 3} {lindex $port $index}]]

# pin sides
set sides {}
set wrong {}
set third [expr {[$core dy] / 3.0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob $name {
    adc_* {set want west}
    b0_* {set want east; set band 0}
    b1_* {set want east; set band 1}
    b2_* {set want east; set band 2}
    default {set want south}
  }
  if {$side ne $want} {
    lappend wrong $name:$side
  } elseif {$want eq "east"} {
    set top [expr {[$core yMax] - $band * $third}]
    if {$y > $top || $y < $top - $third} {
      lappend wrong $name:third
    }
  }
  if {[$layer getRoutingLevel] > 7} {
    lappend wrong $name:[$layer getName]
  }
}
verdict pin_sides [expr {![llength $wrong]}] "adc west, bands east by third, the rest south, M7 at most [lrange $wrong 0 9]"

# scan chains, traced from scan_in through SI pins and the buffers before them
# Repair may bury an SI pin deep in the buffer tree of a busy flop output,
# and may use clock inverters there.
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
      return $inst
    }
  }
  if {$depth >= 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set found [next_stage [[flow_output_term $inst] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc reaches_port {net name depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  if {$depth >= 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {[reaches_port [[flow_output_term $inst] getNet] $name [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set lengths {}
set latches 0
set chain_faults {}
set stitched_spares 0
for {set chain 0} {$chain < $::flow::scan_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL"} {
    lappend chain_faults scan_in$chain
    continue
  }
  set net [$bterm getNet]
  set length 0
  set steps 0
  while {$net ne "NULL" && [set inst [next_stage $net 0]] ne "" && $steps < 1000000} {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr length
      if {[string match spare_* [$inst getName]]} {
        incr stitched_spares
      }
    } elseif {[string match DLL* $master]} {
      incr latches
    }
    set net [[flow_output_term $inst] getNet]
    incr steps
  }
  if {$net eq "NULL" || ![reaches_port $net scan_out\[$chain\] 0]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  lappend lengths $length
}

# Every flop but the spare cells belongs on a chain, a plain flop too. Spare
# flops are counted apart, and may join a chain only once an ECO uses them.
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  } else {
    incr plain_flops
  }
}
set on_chains [expr {[tcl::mathop::+ {*}$lengths] - $stitched_spares}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {[llength $lengths] == $::flow::scan_chains && ![llength $chain_faults]}] \
  "[llength $lengths] chains, $on_chains of $scan_flops scan flops [join $chain_faults]"
verdict scan_balance [expr {$spread <= 1 && $on_chains == $scan_flops + $plain_flops}] \
  "lengths $lengths; [expr {$scan_flops + $plain_flops - $on_chains}] flops off the chains, $plain_flops without scan;\
 $spare_flops spare flops apart, $stitched_spares of them on a chain"
verdict scan_lockup [expr {$latches == 1}] "$latches lockup latch"

# spare cells: fixed, no input left open, and every kind in every region
proc region_of {inst} {
  lassign [$inst getLocation] x y
  foreach {name box} [list spine $::spine register_port $::port] {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return core
}
set spares {}
set kinds {}
set loose {}
set open_inputs 0
set used 0
foreach inst $cells {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set kind [[$inst getMaster] getName]
  dict set kinds $kind 1
  dict incr spares "[region_of $inst] $kind"
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend loose [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
      incr open_inputs
    }
    if {[$mterm getIoType] eq "OUTPUT" && ![string match TIE* $kind] && [$iterm getNet] ne "NULL"} {
      incr used
    }
  }
}
set counts {}
set missing {}
foreach region {spine register_port core} {
  set count 0
  foreach kind [dict keys $kinds] {
    if {[dict exists $spares "$region $kind"]} {
      incr count [dict get $spares "$region $kind"]
    } else {
      lappend missing $region:$kind
    }
  }
  lappend counts "$region $count"
}
set by_kind {}
foreach kind [lsort [dict keys $kinds]] {
  set count 0
  foreach region {spine register_port core} {
    if {[dict exists $spares "$region $kind"]} {
      incr count [dict get $spares "$region $kind"]
    }
  }
  lappend by_kind "[lindex [split $kind _] 0] $count"
}
set spare_total [tcl::mathop::+ 0 {*}[dict values $spares]]
verdict spare_cells [expr {$spare_total > 0 && ![llength $loose] && $open_inputs == 0}] \
  "$spare_total cells, [llength $loose] not fixed, $open_inputs inputs open, $used outputs in use: [join $by_kind {, }]"
verdict spare_regions [expr {$spare_total > 0 && ![llength $missing]}] \
  "[join $counts {, }] [lrange $missing 0 4]"

# routing layers
verdict routing_layers [expr {$::flow::signal_layers eq "M2-M7" && [lindex [split $::flow::clock_layers -] 1] eq "M7"}] \
  "signals $::flow::signal_layers, clocks $::flow::clock_layers"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set grid_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
verdict grid_layers [expr {"M8" in $grid_layers && "M9" in $grid_layers && "M5" in $grid_layers}] "supply straps on $grid_layers"

set report_dir [flow_env CHECK_REPORT_DIR [file join [file dirname [file dirname $::env(PLACE_DB)]] checks]]
file mkdir $report_dir
set report [open $report_dir/floorplan.rpt w]
puts $report [join $lines \n]
puts $report "[expr {$failures ? "FAIL" : "PASS"}]: $failures of [llength $lines] checks failed"
close $report
puts [join $lines \n]
if {$failures} {
  exit 1
}
