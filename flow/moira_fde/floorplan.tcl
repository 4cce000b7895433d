source $::env(FLOW_BLOCK)/setup.tcl

flow_read_libraries slow
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FLOW)
flow_set_rc
set_dont_use $::flow::layout_dont_use

set out $::env(FLOORPLAN_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [$db findMaster DFFHQNx1_ASAP7_75t_R]
set row_height [expr {[$site getHeight] / double($dbu)}]

# outline from the scan-inserted area
# Each flop counts with the area of its scan twin, because the swap comes
# after the outline is fixed.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macros {}
set units {}
foreach inst [$block getInsts] {
  dict incr units [flow_unit_of [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [flow_scan_twin $master $::flow::scan_pairs]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
}

# A frozen outline (core_size) wins over the one that the rule derives.
set core_area [expr {($cell_area + $macro_area) / $::flow::utilization}]
set core_height [expr {max($::flow::min_core_height, sqrt($core_area / $::flow::aspect))}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
if {[llength $::flow::core_size]} {
  lassign $::flow::core_size core_width core_height
}
set margin $::flow::core_margin
set x0 $margin
set y0 $margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set outline [open $out/outline.rpt w]
puts $outline [format "cells %d, area %.1f um2 with scan flops" $cell_count $cell_area]
puts $outline [format "macros %d, area %.1f um2" [llength $macros] $macro_area]
puts $outline [format "core %.3f x %.3f um (%.1f um2), utilization %.1f %%" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline [format "die %.3f x %.3f um" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $outline "synthesized cells by unit, macros included:"
foreach unit [lsort [dict keys $units]] {
  puts $outline [format "  %-24s %7d" $unit [dict get $units $unit]]
}
close $outline

# macro columns
set narrow [$db findMaster $::flow::narrow_macro]
set tall [$db findMaster $::flow::tall_macro]
set macro_width [expr {[$narrow getWidth] / double($dbu)}]
set tall_height [expr {[$tall getHeight] / double($dbu)}]
set narrow_height [expr {[$narrow getHeight] / double($dbu)}]
set y_mid [expr {($y0 + $y1) / 2.0}]
set stripe [expr {$core_height / [llength $::flow::bands]}]

# front end: overlap buffer at the west edge, reorder banks before the spine
set x_taps [flow_snap [expr {$x0 + $::flow::front_share * $core_width}] 0.432]
set x_banks [flow_snap [expr {$x_taps - $::flow::channel - $macro_width}] 0.432]
flow_place_macro [flow_find_macro $macros *u_overlap*] $x0 [expr {$y_mid - $narrow_height / 2}] MY
flow_place_macro [flow_find_macro $macros *u_bank0*] $x_banks [expr {$y_mid + 1.0}] MY
flow_place_macro [flow_find_macro $macros *u_bank1*] $x_banks [expr {$y_mid - 1.0 - $tall_height}] MY

# band columns
# The spare width is shared out by weight: the forward path between taps and
# spectrum gets most, the lane pair the channels around the accumulators.
set columns {
  u_taps     R0 3
  u_spectrum MY 2
  u_accum0   R0 1
  u_accum1   R0 1
}
set spare [expr {$x1 - $x_taps - 4 * $macro_width}]
set weights 0
foreach {name orient weight} $columns {
  incr weights $weight
}
set x $x_taps
foreach {name orient weight} $columns {
  foreach band $::flow::bands {
    set inst [flow_find_macro $macros [format $::flow::band_macro $band $name]]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set centre [expr {$y1 - ($band + 0.5) * $stripe}]
    flow_place_macro $inst [flow_snap $x 0.432] [expr {$centre - $height / 2}] $orient
  }
  set x [expr {$x + $macro_width + $spare * $weight / double($weights)}]
}

# rows and taps
cut_rows -halo_width_x $::flow::macro_halo -halo_width_y $::flow::macro_halo
tapcell -tapcell_master $::flow::tap_cell -distance $::flow::tap_distance \
  -halo_width_x $::flow::macro_halo -halo_width_y $::flow::macro_halo

# pins
# Release 1.0 placed the pins by side and region from its own netlist.
# Later releases keep those places, so that the LEF abstract stays the same.
source $::flow::block_dir/pins.tcl

# grid, then scan flops
source $::flow::block_dir/power.tcl
set scan_step swap
source $::flow::block_dir/scan.tcl

# placement regions
# The scan swap makes new flops, so the groups are filled after it.
flow_region spine [flow_spine_box $block] $::flow::spine_cells
flow_region register_port [flow_port_box $block] $::flow::port_cells

flow_save_stage $out 1
