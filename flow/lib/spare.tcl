# free row stretches, cell list and counts of the spare clusters
namespace eval ::flow::spare {
  variable free {}
  variable ys {}
  variable orients {}
  variable taps {}
  variable site 0
  variable site_origin 0
  variable row_height 0
  variable cells {}
  variable tie_low ""
  variable tie_high ""
  variable clusters {}
}

# Rows less every fixed instance (macros, taps, clusters already placed),
# keyed by row bottom in database units. Taps are kept by row for the
# well reach of each cluster.
proc flow_spare_start {cells tie_low tie_high tap_master} {
  set block [ord::get_db_block]
  set ::flow::spare::cells $cells
  set ::flow::spare::tie_low $tie_low
  set ::flow::spare::tie_high $tie_high
  set ::flow::spare::clusters {}
  set free {}
  set orients {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend free $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}]]
    dict set orients $y [$row getOrient]
  }
  set row [lindex [$block getRows] 0]
  set ::flow::spare::site [$row getSpacing]
  set ::flow::spare::site_origin [lindex [$row getOrigin] 0]
  set ::flow::spare::row_height [[$row getSite] getHeight]
  set ::flow::spare::orients $orients
  set ::flow::spare::free $free
  set ::flow::spare::ys [lsort -integer [dict keys $free]]

  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    flow_spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[[$inst getMaster] getName] eq $tap_master} {
      lassign [$inst getLocation] x y
      dict lappend taps $y $x
    }
  }
  set ::flow::spare::taps $taps
}

# take a box out of the free stretches of every row that it touches
proc flow_spare_block {x0 y0 x1 y1} {
  set height $::flow::spare::row_height
  foreach y $::flow::spare::ys {
    if {$y + $height <= $y0 || $y >= $y1} {
      continue
    }
    set left {}
    foreach stretch [dict get $::flow::spare::free $y] {
      lassign $stretch a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend left $stretch
        continue
      }
      if {$x0 > $a} {
        lappend left [list $a $x0]
      }
      if {$x1 < $b} {
        lappend left [list $x1 $b]
      }
    }
    dict set ::flow::spare::free $y $left
  }
}

# Each cell's well reaches a tap, in its own row or in the row that shares
# that well, as the floorplan check asks.
proc flow_spare_tapped {y x reach} {
  set height $::flow::spare::row_height
  set near {}
  foreach row [list [expr {$y - $height}] $y [expr {$y + $height}]] {
    set found 0
    if {[dict exists $::flow::spare::taps $row]} {
      foreach tap [dict get $::flow::spare::taps $row] {
        if {abs($tap - $x) < $reach} {
          set found 1
          break
        }
      }
    }
    lappend near $found
  }
  lassign $near below own above
  expr {($own || $below) && ($own || $above)}
}

# cells of one cluster, widest first, each onto the shortest of its rows:
# a list of {master row offset}, and the cluster's width
proc flow_spare_layout {rows} {
  set db [ord::get_db]
  set items {}
  foreach {name count level} $::flow::spare::cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend items [list [[$db findMaster $name] getWidth] $name $level]
    }
  }
  foreach name [list $::flow::spare::tie_low $::flow::spare::tie_high] {
    lappend items [list [[$db findMaster $name] getWidth] $name tie]
  }
  set lengths [lrepeat $rows 0]
  set layout {}
  foreach item [lsort -integer -decreasing -index 0 $items] {
    lassign $item width name level
    set row 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $lengths $index] < [lindex $lengths $row]} {
        set row $index
      }
    }
    lappend layout [list $name $level $row [lindex $lengths $row]]
    lset lengths $row [expr {[lindex $lengths $row] + $width}]
  }
  list $layout [tcl::mathfunc::max {*}$lengths]
}

# lower left of the free place nearest to a point (database units) for
# rows x width, inside a box, or empty
proc flow_spare_site {point rows width box reach} {
  lassign $point px py
  lassign $box bx0 by0 bx1 by1
  set height $::flow::spare::row_height
  set site $::flow::spare::site
  set origin $::flow::spare::site_origin
  set ys $::flow::spare::ys

  set starts {}
  for {set index 0} {$index + $rows <= [llength $ys]} {incr index} {
    set y [lindex $ys $index]
    if {$y < $by0 || $y + $rows * $height > $by1 || [lindex $ys [expr {$index + $rows - 1}]] != $y + ($rows - 1) * $height} {
      continue
    }
    lappend starts [list [expr {abs($y + $rows * $height / 2 - $py)}] $index]
  }

  set best {}
  set best_distance -1
  foreach start [lsort -integer -index 0 $starts] {
    lassign $start dy index
    if {$best_distance >= 0 && $dy >= $best_distance} {
      break
    }
    set y [lindex $ys $index]

    # stretches free in every row of the cluster
    set common [list [list $bx0 $bx1]]
    for {set row 0} {$row < $rows} {incr row} {
      set next {}
      foreach stretch [dict get $::flow::spare::free [lindex $ys [expr {$index + $row}]]] {
        lassign $stretch a b
        foreach piece $common {
          lassign $piece c d
          set low [expr {max($a, $c)}]
          set high [expr {min($b, $d)}]
          if {$high - $low >= $width} {
            lappend next [list $low $high]
          }
        }
      }
      set common $next
    }

    foreach piece $common {
      lassign $piece low high
      set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($high - $width - $origin) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set x [expr {$origin + round(($px - $width / 2 - $origin) / double($site)) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {abs($x + $width / 2 - $px) + $dy}]
      if {$best_distance >= 0 && $distance >= $best_distance} {
        continue
      }
      set tapped 1
      for {set row 0} {$row < $rows} {incr row} {
        if {![flow_spare_tapped [expr {$y + $row * $height}] [expr {$x + $width / 2}] $reach]} {
          set tapped 0
          break
        }
      }
      if {$tapped} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# One cluster near a point in um, inside a box in um. Every input is tied
# to the cluster's low or high tie cell, as its kind's level says; outputs
# stay open. Gates, ties and tie nets are kept from every repair, which
# then warns that the ties hold many loads; the flop is not, because the
# tree builder stops on a flop that is.
proc flow_spare_cluster {label x y rows box far} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign [flow_spare_layout $rows] layout width
  set point [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  set box [lmap value $box {expr {round($value * $dbu)}}]
  set reach [expr {round($::flow::tap_distance * $dbu)}]
  set place [flow_spare_site $point $rows $width $box $reach]
  if {![llength $place]} {
    flow_log [format "spare cluster %s: no free place near %.1f %.1f" $label $x $y]
    return 0
  }
  lassign $place x0 y0
  set distance [expr {(abs($x0 + $width / 2 - [lindex $point 0]) + abs($y0 - [lindex $point 1])) / double($dbu)}]
  if {$distance > $far} {
    flow_log [format "spare cluster %s: nearest free place %.1f um away, left out" $label $distance]
    return 0
  }

  set nets {}
  foreach level {low high} {
    dict set nets $level [odb::dbNet_create $block spare_${label}_$level]
  }
  set height $::flow::spare::row_height
  set counts {}
  foreach item $layout {
    lassign $item name level row offset
    set master [$db findMaster $name]
    set base [string tolower [lindex [split $name _] 0]]
    set index [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}]
    dict set counts $base [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master spare_${label}_${base}_$index]
    set y [expr {$y0 + $row * $height}]
    $inst setOrient [dict get $::flow::spare::orients $y]
    $inst setLocation [expr {$x0 + $offset}] $y
    # FIRM is written to DEF as FIXED
    $inst setPlacementStatus FIRM
    if {$level eq "tie"} {
      [flow_output_term $inst] connect [dict get $nets [expr {$name eq $::flow::spare::tie_low ? "low" : "high"}]]
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect [dict get $nets $level]
        }
      }
    }
    if {![string match SDF* $name] && ![string match DFF* $name]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
  flow_spare_block $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $height}]
  dict set ::flow::spare::clusters $label [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [llength $layout]]
  return [llength $layout]
}

# core and placement regions, in um
proc flow_spare_core {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}
}

proc flow_spare_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      dict set regions [$region getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  return $regions
}

proc flow_spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Clusters at the centres of a regular grid over a box (um), pitch {x y}.
# A point inside a macro or its halo, or inside one of the skipped boxes,
# gets no cluster: the macro clusters and the other grids serve it.
proc flow_spare_grid {label box pitch rows skip halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x0 y0 x1 y1
  lassign $pitch pitch_x pitch_y
  set columns [expr {max(1, round(($x1 - $x0) / $pitch_x))}]
  set lines [expr {max(1, round(($y1 - $y0) / $pitch_y))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set bbox [$inst getBBox]
      lappend macros [list [expr {[$bbox xMin] / double($dbu) - $halo}] [expr {[$bbox yMin] / double($dbu) - $halo}] \
        [expr {[$bbox xMax] / double($dbu) + $halo}] [expr {[$bbox yMax] / double($dbu) + $halo}]]
    }
  }
  set far [expr {max($pitch_x, $pitch_y) / 2.0}]
  set cells 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
      set skipped 0
      foreach other [concat $macros $skip] {
        if {[flow_spare_inside $x $y $other]} {
          set skipped 1
          break
        }
      }
      if {!$skipped} {
        incr cells [flow_spare_cluster grid_${label}_${line}_$column $x $y $rows $box $far]
      }
    }
  }
  return $cells
}

# A cluster in front of each macro's pin edge, level with its centre. The
# pin edge is the side nearer the mean of the macro's signal pins.
# Columns are numbered west to east, macros in a column south to north.
proc flow_spare_macros {gap rows halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] $inst]
    }
  }
  set columns [lsort -integer -unique [lmap item $macros {lindex $item 0}]]
  set width [expr {[lindex [flow_spare_layout $rows] 1] / double($dbu)}]
  set cells 0
  set counts {}
  foreach item [lsort -integer -index 1 $macros] {
    lassign $item x0 y0 inst
    set column [lsearch $columns $x0]
    set index [expr {[dict exists $counts $column] ? [dict get $counts $column] : 0}]
    dict set counts $column [expr {$index + 1}]

    set box [$inst getBBox]
    set sum 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x
      if {$found} {
        incr sum $x
        incr pins
      }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west [expr {$pins && $sum / double($pins) < $centre}]
    if {$west} {
      set x [expr {[$box xMin] / double($dbu) - $halo - $gap - $width / 2}]
    } else {
      set x [expr {[$box xMax] / double($dbu) + $halo + $gap + $width / 2}]
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr cells [flow_spare_cluster macro_${column}_$index $x $y $rows [flow_spare_core] [expr {$width + 10.0}]]
  }
  return $cells
}

# A cluster inside the core, depth um from the edge, level with the middle
# pin of the ports whose names match
proc flow_spare_pins {label patterns depth rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  lassign [flow_spare_core] x0 y0 x1 y1
  set points {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched || ![llength [$bterm getBPins]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : "north"}]]
  }
  if {![llength $points]} {
    error "flow: no port matches $patterns"
  }
  set side [lindex $points 0 2]
  set index [expr {[llength $points] / 2}]
  if {$side in {west east}} {
    set y [lindex [lsort -real -index 1 $points] $index 1]
    set x [expr {$side eq "west" ? $x0 + $depth : $x1 - $depth}]
  } else {
    set x [lindex [lsort -real -index 0 $points] $index 0]
    set y [expr {$side eq "south" ? $y0 + $depth : $y1 - $depth}]
  }
  flow_spare_cluster pins_$label $x $y $rows [flow_spare_core] 20.0
}

proc flow_spare_region {x y regions} {
  dict for {name box} $regions {
    if {[flow_spare_inside $x $y $box]} {
      return $name
    }
  }
  return core
}

# clusters by region and kind, to the log and a report, and every cell by
# kind and location to a list
proc flow_spare_report {file list} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set regions [flow_spare_regions]
  set by_region {}
  set by_kind {}
  set total 0
  set report [open $file w]
  puts $report "cluster                          x um      y um   cells  region"
  dict for {label place} $::flow::spare::clusters {
    lassign $place x y count
    set where [flow_spare_region $x $y $regions]
    dict incr by_region $where $count
    incr total $count
    puts $report [format "%-28s %9.3f %9.3f %7d  %s" $label $x $y $count $where]
  }
  set handle [open $list w]
  puts $handle "cell                                  kind                     x um      y um  orient  region"
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set kind [[$inst getMaster] getName]
      dict incr by_kind $kind
      lassign [lmap value [$inst getLocation] {expr {$value / double($dbu)}}] x y
      puts $handle [format "%-37s %-20s %9.3f %9.3f  %-6s  %s" [$inst getName] $kind $x $y [$inst getOrient] \
        [flow_spare_region $x $y $regions]]
    }
  }
  close $handle
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts $report ""
  puts $report [format "spare cells %d in %d clusters, %.2f %% of %d placed cells" $total \
    [dict size $::flow::spare::clusters] [expr {100.0 * $total / $cells}] $cells]
  dict for {kind count} $by_kind {
    puts $report [format "  %-24s %5d" $kind $count]
  }
  dict for {name count} $by_region {
    puts $report [format "  region %-17s %5d" $name $count]
  }
  close $report
  flow_log "spare cells: $total in [dict size $::flow::spare::clusters] clusters, by region $by_region"
}
