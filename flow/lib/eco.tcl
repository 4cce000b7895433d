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
