# clock-pin slew by clock net, and the slew and load limits
# A pin's slew with several corners loaded is the worst of them, so each
# corner (SLEW_CORNER) is timed in a session of its own.
source $::env(FLOW_BLOCK)/setup.tcl

set corner [flow_env SLEW_CORNER typical]
flow_load_stage $::env(STAGE_DB) $corner 1
set spef [flow_env STAGE_SPEF]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [flow_env SLEW_DIR [file join [file dirname [file dirname $::env(STAGE_DB)]] checks]]
file mkdir $out
set report [open $out/clock_slew_$corner.rpt w]
puts $report "stage $::env(STAGE_DB), corner $corner"

# every register clock pin, grouped by the net that drives it
set limit [flow_env CLOCK_SLEW_LIMIT 60]
set macro_masters [list $::flow::narrow_macro $::flow::tall_macro]
set nets {}
set kinds {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set net [get_full_name [get_nets -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set kind [expr {$master in $macro_masters ? "macro" : "register"}]
  lassign [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : {0 0 0.0 -}}] pins over worst_slew worst_pin
  incr pins
  if {$slew > $limit} {
    incr over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  dict set kinds $kind [list $pins $over $worst_slew $worst_pin]
  if {![dict exists $nets $net]} {
    dict set nets $net [list 0.0 0 0]
  }
  lassign [dict get $nets $net] net_worst net_over net_pins
  incr net_pins
  if {$slew > $limit} {
    incr net_over
  }
  dict set nets $net [list [expr {max($net_worst, $slew)}] $net_over $net_pins]
}
foreach kind {register macro} {
  if {[dict exists $kinds $kind]} {
    lassign [dict get $kinds $kind] pins over worst_slew worst_pin
    puts $report [format "%s clock pins: %d, over %g ps: %d, worst %.1f ps at %s" \
      $kind $pins $limit $over $worst_slew $worst_pin]
  }
}

# the nets behind the failing pins, worst first
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  return [list - -]
}

set rows {}
dict for {name figures} $nets {
  lassign $figures net_worst net_over net_pins
  if {$net_worst <= $limit} {
    continue
  }
  set net [$block findNet $name]
  lassign [net_driver $net] driver master
  set sinks [expr {[llength [$net getITerms]] - 1}]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  lappend rows [list $net_worst $net_over $sinks $span $master $driver $name]
}
puts $report "nets with a pin over the limit: [llength $rows]"
puts $report [format "  %7s %5s %6s %8s  %-22s %s" "worst" "over" "loads" "hpwl um" "driver" "net (driver instance)"]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row net_worst net_over sinks span master driver name
  puts $report [format "  %7.1f %5d %6d %8.1f  %-22s %s (%s)" $net_worst $net_over $sinks $span $master $name $driver]
}

# limits of the libraries and the constraints
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
puts $report "max slew violations: $slew_count, max capacitance violations: $cap_count"
close $report
report_check_types -max_slew -max_capacitance -violators -digits 4 > $out/limits_$corner.rpt
