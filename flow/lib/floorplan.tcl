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
