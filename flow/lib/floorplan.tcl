proc flow_snap {value step} {
  expr {round($value / $step) * $step}
}

# the one macro whose instance name matches, read without escapes
proc flow_find_macro {macros pattern} {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# fixed macro on the placement and track grid
# The vertical step of 2.16 um is a multiple of both the row height and the
# M4 pitch, so the macro's M4 pins stay on track in every orientation.
proc flow_place_macro {inst x y orient} {
  set x [flow_snap $x 0.432]
  set y [flow_snap $y 2.16]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  flow_log [format "macro %s at %.3f %.3f %s" [$inst getName] $x $y $orient]
}

# spine of the front end: east edge a lane short of the tap column, the
# register port's strip below it
proc flow_spine_box {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x_taps [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_taps* [$inst getName]]} {
      set x_taps [expr {min($x_taps, [[$inst getBBox] xMin])}]
    }
  }
  set east [expr {$x_taps / double($dbu) - $::flow::macro_halo - $::flow::tap_lane}]
  set west [expr {$east - $::flow::spine_width}]
  set south [expr {[$core yMin] / double($dbu) + $::flow::port_strip}]
  list $west $south $east [expr {[$core yMax] / double($dbu)}]
}

proc flow_port_box {block} {
  lassign [flow_spine_box $block] west south east
  set centre [expr {($west + $east) / 2}]
  set half [expr {$::flow::port_strip_width / 2}]
  set bottom [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
  list [expr {$centre - $half}] $bottom [expr {$centre + $half}] $south
}

# region and group of the cells whose names match, for global placement
proc flow_region {name box patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  flow_log [format "region %s %.2f %.2f %.2f %.2f, %d cells" $name {*}$box $count]
  return $count
}

proc flow_drop_regions {block} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
