# run inside a stage, or alone on a saved database (STAGE_DB)
if {[ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_BLOCK)/setup.tcl
  flow_load_stage $::env(STAGE_DB)
  estimate_parasitics -placement
  set summary_dir [file join [file dirname [file dirname $::env(STAGE_DB)]] checks]
}
source [file join [file dirname [info script]] slvt_share.tcl]

proc summary_worst {paths} {
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

proc summary_point {pin} {
  set name [get_full_name $pin]
  regsub {\$_DFF\w*} $name {} name
  return $name
}

set block [ord::get_db_block]
set report [open $summary_dir/timing_summary.rpt w]

puts $report [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "built clock tree" : "ideal clocks"}]
puts $report [format "hold wns %.1f ps (%s)" [worst_slack -min] $clocks]

# enable and broadcast paths apart
set enable [get_cells -quiet $::flow::enable_sources]
set broadcast [get_cells -quiet $::flow::broadcast_sources]
set enable_paths {}
set broadcast_paths {}
if {[llength $enable]} {
  set enable_paths [find_timing_paths -from $enable -path_delay max -group_path_count 1]
}
if {[llength $broadcast]} {
  set broadcast_paths [find_timing_paths -from $broadcast -path_delay max -group_path_count 1]
}
puts $report "enable paths ([llength $enable] replica flops): worst setup slack [summary_worst $enable_paths] ps"
puts $report "broadcast paths ([llength $broadcast] source flops): worst setup slack [summary_worst $broadcast_paths] ps"

# worst paths
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] \
    [summary_point [get_property $path startpoint]] [summary_point [get_property $path endpoint]]]
}
puts $report "worst paths:"
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $report [format "  %8.1f  %s -> %s" {*}$path]
}

# cells by unit: the first level of each flat name
set units {}
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    dict incr units (taps)
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    dict incr units (fill)
    continue
  }
  dict incr units [flow_unit_of [$inst getName]]
}
puts $report "cells by unit:"
foreach unit [lsort [dict keys $units]] {
  puts $report [format "  %-24s %7d" $unit [dict get $units $unit]]
}
puts $report "  macros                   $macros"

lassign [slvt_share $block] slvt total
puts $report [format "slvt share %.1f %% (%d of %d cells)" [expr {100.0 * $slvt / max(1, $total)}] $slvt $total]

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
puts $report [format "utilization %.1f %% (cells, taps and macros over the core, without fill)" \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  > $summary_dir/worst_paths.rpt
