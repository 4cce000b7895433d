# hold buffers by the path that they serve, one corner a session
# The flow's own constraints are read, with scan_en free as hold repair saw
# them, so that shift and functional paths are timed together.
source $::env(FLOW_BLOCK)/setup.tcl

set stage_db [flow_env STAGE_DB $::env(FINAL_DB)]
set out [flow_env HOLD_DIR [file join [file dirname [file dirname $stage_db]] holdclass]]
file mkdir $out
set corner [flow_env HOLD_CORNER fast]
set report_file $out/[expr {$corner eq "fast" ? "hold_buffers" : "hold_buffers_$corner"}].rpt
set list_file [file rootname $report_file].list
file delete -force $report_file $report_file.new $list_file $list_file.new
if {![file exists $stage_db]} {
  error "hold_buffers: no database $stage_db"
}

# limits on the macro class and on all hold buffers
set limits {}
foreach {name variable} {macro HOLD_LIMIT_MACRO total HOLD_LIMIT_TOTAL} {
  set limit [flow_env $variable]
  if {![string is integer -strict $limit]} {
    error "hold_buffers: no limit in $variable"
  }
  dict set limits $name $limit
}

# parasitics beside the database, unless named
set spef [flow_env STAGE_SPEF]
if {$spef eq "" && [file exists [file rootname $stage_db].spef]} {
  set spef [file rootname $stage_db].spef
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "hold_buffers: no parasitics $spef"
  }
  # the final stage writes its database before it extracts, so an older SPEF is stale
  if {[file mtime $spef] < [file mtime $stage_db]} {
    error "hold_buffers: $spef is older than $stage_db"
  }
}

flow_load_stage $stage_db $corner 1
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# hold buffers among the placed cells
set block [ord::get_db_block]
set placed 0
set hold_names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr placed
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![string match BUF* [$master getName]]} {
      error "hold_buffers: [$inst getName] is a [$master getName], not a buffer"
    }
    dict set hold_names [$inst getName] $inst
  }
}
if {![dict size $hold_names]} {
  error "hold_buffers: no hold buffer (hold<N>) in $stage_db"
}
flow_log "hold buffers: [dict size $hold_names] of $placed cells"

proc is_hold {inst} {
  dict exists $::hold_names [$inst getName]
}

proc is_bterm {term} {
  string match *dbBTerm* $term
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads reached through hold buffers, as iterms and bterms
proc hold_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    lappend loads {*}[$net getBTerms]
  }
  return $loads
}

proc sta_pin {iterm} {
  sta::db_to_sta_pin $iterm
}

proc distance {from to} {
  lassign [sta::pin_location $from] x0 y0
  lassign [sta::pin_location $to] x1 y1
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) * 1e6}
}

proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc register_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# early and late clock arrival at a register clock pin
# The lockup latch opens on the falling edge, every flop takes the rising one.
proc clock_arrival {pin} {
  set edge [expr {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]] ? "fall" : "rise"}]
  list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]
}

# cell delay of a hold buffer on the early path
proc buffer_delay {inst} {
  set input [sta_pin [$inst findITerm A]]
  set output [sta_pin [$inst findITerm Y]]
  expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
    [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}
}

# clock drivers from a register clock pin up to the root, leaf first
set clock_paths {}
proc clock_path {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set name [$net getName]
  if {![dict exists $::clock_paths $name]} {
    set drivers {}
    set driver [net_driver $net]
    while {$driver ne "" && [llength $drivers] < 64} {
      lappend drivers $driver
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set driver [net_driver [$input getNet]]
    }
    dict set ::clock_paths $name $drivers
  }
  dict get $::clock_paths $name
}

proc clock_gate {drivers} {
  foreach driver $drivers {
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
  }
  return ""
}

# leaf relation of two register clock pins, and the late less the early
# arrival where their clock paths part, which the timer gives back
proc clock_relation {launch capture} {
  set launch_path [clock_path $launch]
  set capture_path [clock_path $capture]
  set credit 0.0
  foreach driver $launch_path {
    if {$driver in $capture_path} {
      set pin [sta_pin $driver]
      set credit [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      break
    }
  }
  if {[lindex $launch_path 0] eq [lindex $capture_path 0]} {
    set relation "same leaf"
  } elseif {[clock_gate $launch_path] eq [clock_gate $capture_path]} {
    set relation "other leaf, same gate"
  } else {
    set relation "other gate"
  }
  list $relation $credit
}

# figures of one hold path
proc path_figures {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set figures [dict create slack [get_property $path slack] required [get_property $path required] \
    start [get_full_name $start] end [get_full_name $end] distance [distance $start $end] \
    start_master "" end_master "" start_clock - end_clock - launch {} capture {} relation - credit 0.0 skew ""]
  foreach side {start end} pin [list $start $end] {
    if {![get_property $pin is_port]} {
      dict set figures ${side}_master [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  foreach side {start end} clock [list [get_property $path startpoint_clock] [get_property $path endpoint_clock]] {
    if {$clock ne ""} {
      dict set figures ${side}_clock [get_full_name $clock]
    }
  }
  set launch_pin ""
  if {[dict get $figures start_master] ne ""} {
    set launch_pin [register_clock_pin [get_cells -of_objects $start]]
    if {$launch_pin ne ""} {
      dict set figures launch [clock_arrival $launch_pin]
    }
  }
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne ""} {
    dict set figures capture [clock_arrival $capture_pin]
    if {$launch_pin ne ""} {
      lassign [clock_relation $launch_pin $capture_pin] relation credit
      dict set figures relation $relation
      dict set figures credit $credit
      set skew [expr {[lindex [dict get $figures capture] 1] - [lindex [dict get $figures launch] 0] - $credit}]
      dict set figures skew $skew
    }
  }

  # hold buffers along it
  set count 0
  set delay 0.0
  set previous {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> buffer] && [lindex $previous 0] eq "$buffer/A"} {
      incr count
      set delay [expr {$delay + $arrival - [lindex $previous 1]}]
    }
    set previous [list $name $arrival]
  }
  dict set figures buffers $count
  dict set figures buffer_delay $delay
  dict set figures without [expr {[dict get $figures slack] - $delay}]
  return $figures
}

proc median {values} {
  if {![llength $values]} {
    return 0.0
  }
  lindex [lsort -real $values] [expr {[llength $values] / 2}]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc median_text {values} {
  expr {[llength $values] ? [format %.1f [median $values]] : "-"}
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} bus
  return $bus
}

set macro_masters [list $::flow::narrow_macro $::flow::tall_macro]

# class of each hold buffer
set classes {scan macro functional crossing ports other}
set class_titles {
  scan       "scan stitch, shift mode only"
  macro      "register-file macro inputs"
  functional "flop to flop within one clock"
  crossing   "crossings between clk and reg_clk"
  ports      "from an input port or to an output port"
  other      "other"
}
set members {}
set kinds {}
set paths {}
foreach class $classes {
  dict set members $class {}
}
dict for {name inst} $hold_names {
  set to_macro 0
  set to_scan 0
  foreach load [hold_loads $inst] {
    if {[is_bterm $load]} {
      if {[string match scan_out* [$load getName]]} {
        set to_scan 1
      }
    } elseif {[[[$load getInst] getMaster] isBlock]} {
      set to_macro 1
    } elseif {[[$load getMTerm] getName] eq "SI" || [string match scan_lockup_* [[$load getInst] getName]]} {
      set to_scan 1
    }
  }

  set figures {}
  set ends [find_timing_paths -through [get_pins $name/A] -path_delay min]
  if {[llength $ends] && [timed [get_property [lindex $ends 0] slack]]} {
    set path [lindex $ends 0]
    set key "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    if {![dict exists $paths $key]} {
      dict set paths $key [path_figures $path]
    }
    set figures [dict get $paths $key]
  }

  # the loads decide first, then the end of the worst path
  set reach [expr {$to_macro || $to_scan ? "driven through hold buffers alone" : "behind other cells"}]
  set end_macro [expr {$figures ne "" && [dict get $figures end_master] in $macro_masters}]
  set end_scan [expr {$figures ne "" && [regexp {/SI$|^scan_out|^scan_lockup_[0-9]+/D$} [dict get $figures end]]}]
  if {$to_macro || (!$to_scan && $end_macro)} {
    set class macro
    if {$figures eq ""} {
      set kind "no timed hold path through it"
    } elseif {$end_macro} {
      set kind "[bus_name [lindex [split [dict get $figures end] /] end]] pins, $reach"
    } else {
      set kind "worst path ends at another pin"
    }
  } elseif {$to_scan || $end_scan} {
    set class scan
    if {$figures eq ""} {
      set kind "no timed hold path through it"
    } elseif {$end_scan} {
      set kind "[expr {[string match scan_out* [dict get $figures end]] ? "scan_out ports" : "scan inputs"}], $reach"
    } else {
      set kind "worst path ends at another pin"
    }
  } elseif {$figures eq ""} {
    set class other
    set kind "no timed hold path through it"
  } elseif {[dict get $figures start_master] eq ""} {
    set class ports
    set kind "from [bus_name [dict get $figures start]]"
  } elseif {[dict get $figures end_master] eq ""} {
    set class ports
    set kind "to [bus_name [dict get $figures end]]"
  } elseif {[dict get $figures start_clock] eq "-" || [dict get $figures end_clock] eq "-"} {
    set class other
    set kind "no clock at one end"
  } elseif {[dict get $figures start_clock] ne [dict get $figures end_clock]} {
    set class crossing
    set kind "[dict get $figures start_clock] to [dict get $figures end_clock]"
  } else {
    set class functional
    set kind [dict get $figures end_clock]
    if {[dict get $figures start_master] in $macro_masters} {
      append kind ", from a macro"
    }
    if {[string match ICG* [dict get $figures end_master]]} {
      append kind ", into a clock gate enable"
    } elseif {[regexp {\.pin_\w+_q\y} [dict get $figures end]]} {
      append kind ", into a macro's pin register, [dict get $figures relation]"
    } else {
      append kind ", [bus_name [lindex [split [dict get $figures end] /] end]] pin, [dict get $figures relation]"
    }
  }
  dict lappend members $class [list $name $figures]
  dict incr kinds [list $class $kind]
}

# one line a buffer, for follow-up work
set listing [open $list_file.new w]
foreach class $classes {
  foreach member [dict get $members $class] {
    lassign $member name figures
    if {$figures eq ""} {
      puts $listing "$name $class - - -"
    } else {
      puts $listing [format "%s %s %s %.1f %.1f" $name $class [dict get $figures end] [dict get $figures slack] \
        [dict get $figures without]]
    }
  }
}
close $listing

set report [open $report_file.new w]
puts $report "stage $stage_db"
puts $report "$corner corner, parasitics $parasitics, constraints $::env(SDC_FLOW) with scan_en free"
puts $report [format "hold buffers %d of %d placed cells (%.1f %%), hold wns %.1f ps" [dict size $hold_names] $placed \
  [expr {100.0 * [dict size $hold_names] / $placed}] [worst_slack -min]]
puts $report ""

# counts
proc class_ends {members} {
  set ends {}
  foreach member $members {
    set figures [lindex $member 1]
    if {$figures ne ""} {
      dict set ends [dict get $figures end] $figures
    }
  }
  return $ends
}

set margin $::flow::hold_margin
puts $report "classes (ends: distinct ends of the worst hold path through each buffer; without: median slack"
puts $report "at those ends less the cell delay of the hold buffers on the path, an estimate; skew: median late"
puts $report "capture less early launch arrival less the credit, the clock reconvergence pessimism removed where"
puts $report "the two clock paths part; w/o >= 0, w/o >= $margin: buffers whose end would meet hold, or the repair's"
puts $report "$margin ps margin, without its buffers by that estimate; um: median distance from launch to capture pin)"
puts $report [format "  %-11s %7s %7s %6s %7s %9s %8s %8s %8s %6s  %s" class buffers share ends "per end" without skew \
  "w/o >= 0" "w/o >= $margin" um ""]
foreach class $classes {
  set buffers [llength [dict get $members $class]]
  set ends [class_ends [dict get $members $class]]
  set without [lmap figures [dict values $ends] {dict get $figures without}]
  set skews [lsearch -all -inline -not -exact [lmap figures [dict values $ends] {dict get $figures skew}] ""]
  set reach [lmap figures [dict values $ends] {dict get $figures distance}]
  set met 0
  set kept 0
  foreach member [dict get $members $class] {
    set figures [lindex $member 1]
    if {$figures ne "" && [dict get $figures without] >= 0} {
      incr met
    }
    if {$figures ne "" && [dict get $figures without] >= $margin} {
      incr kept
    }
  }
  set per_end [expr {[dict size $ends] ? $buffers / double([dict size $ends]) : 0.0}]
  puts $report [format "  %-11s %7d %6.1f%% %6d %7.2f %6s ps %5s ps %8d %8d %6s  %s" $class $buffers \
    [expr {100.0 * $buffers / [dict size $hold_names]}] [dict size $ends] $per_end [median_text $without] \
    [median_text $skews] $met $kept [median_text $reach] [dict get $class_titles $class]]
}
puts $report ""

puts $report "breakdown"
foreach class $classes {
  set rows {}
  dict for {key count} $kinds {
    if {[lindex $key 0] eq $class} {
      lappend rows [list $count [lindex $key 1]]
    }
  }
  if {![llength $rows]} {
    continue
  }
  puts $report "  $class"
  foreach row [lsort -integer -decreasing -index 0 $rows] {
    puts $report [format "    %6d  %s" {*}$row]
  }
}
puts $report ""

# typical paths: the median, the 90th percentile and the most buffered end of each class
proc print_path {report label figures} {
  puts $report "    $label: [dict get $figures start] -> [dict get $figures end]"
  set launch [dict get $figures launch]
  set capture [dict get $figures capture]
  set text [expr {[llength $launch] ? [format "launch %.1f/%.1f" {*}$launch] : "launch at the port"}]
  append text [expr {[llength $capture] ? [format ", capture %.1f/%.1f" {*}$capture] : ", capture at the port"}]
  set clocks "[dict get $figures start_clock] to [dict get $figures end_clock]"
  puts $report "      $clocks, clock arrival early/late (ps): $text"
  if {[dict get $figures skew] ne ""} {
    puts $report [format "      %s, credit %.1f ps, skew %+.1f ps (late capture less early launch less credit)" \
      [dict get $figures relation] [dict get $figures credit] [dict get $figures skew]]
  }
  puts $report [format "      hold slack %.1f ps with %d hold buffers of %.1f ps, %.1f ps without; %.1f um pin to pin" \
    [dict get $figures slack] [dict get $figures buffers] [dict get $figures buffer_delay] \
    [dict get $figures without] [dict get $figures distance]]
}

puts $report "typical paths (clock arrivals at the launching and capturing clock pins)"
foreach class $classes {
  set ends [class_ends [dict get $members $class]]
  if {![dict size $ends]} {
    continue
  }
  set sorted [lsort -integer -index 0 [lmap figures [dict values $ends] {list [dict get $figures buffers] $figures}]]
  set count [llength $sorted]
  puts $report "  $class"
  set shown {}
  foreach label {median "90th percentile" "most buffers"} index [list [expr {$count / 2}] [expr {$count * 9 / 10}] \
    [expr {$count - 1}]] {
    if {$index ni $shown} {
      lappend shown $index
      print_path $report $label [lindex $sorted $index 1]
    }
  }
}
puts $report ""

# scan stitch pairs against the clock tree
# Each scan input, and the lockup latch, pairs with the register that drives
# it through buffers and inverters. Skew is the late capture less the early
# launch arrival, less the credit where the two clock paths part.
proc scan_source {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list $chain ""]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list $chain [lindex [$net getBTerms] 0]]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[$inst findITerm CLK] ne "NULL" || [llength $inputs] != 1} {
      return [list $chain $driver]
    }
    if {[is_hold $inst]} {
      lappend chain $inst
    }
    set iterm [lindex $inputs 0]
  }
}

set pairs {}
set chain_heads 0
foreach inst [$block getInsts] {
  # spare flops stand off the chains with tied inputs
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set input [$inst findITerm SI]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set input [$inst findITerm D]
  } else {
    continue
  }
  lassign [scan_source $input] chain driver
  if {$driver eq ""} {
    error "hold_buffers: [$inst getName] has an open scan input"
  }
  if {[is_bterm $driver]} {
    incr chain_heads
    continue
  }
  if {[[$driver getInst] findITerm CLK] eq "NULL"} {
    error "hold_buffers: the scan input of [$inst getName] comes from logic ([[$driver getInst] getName])"
  }
  set launch [sta_pin [[$driver getInst] findITerm CLK]]
  set capture [sta_pin [$inst findITerm CLK]]
  lassign [clock_relation $launch $capture] relation credit
  set skew [expr {[lindex [clock_arrival $capture] 1] - [lindex [clock_arrival $launch] 0] - $credit}]
  set slack [get_property [sta_pin $input] slack_min]
  set delay 0.0
  foreach buffer $chain {
    set delay [expr {$delay + [buffer_delay $buffer]}]
  }
  lappend pairs [list $relation $skew [llength $chain] $slack [expr {[timed $slack] ? $slack - $delay : ""}] \
    [distance [sta_pin $driver] [sta_pin $input]]]
}
if {![llength $pairs]} {
  error "hold_buffers: no scan stitch pair found"
}

proc pair_rows {report pairs labels} {
  foreach label $labels {
    set group [lsearch -all -inline -exact -index 0 $pairs $label]
    set buffered [lsearch -all -inline -not -exact -index 2 $group 0]
    set buffers [tcl::mathop::+ 0 {*}[lmap pair $group {lindex $pair 2}]]
    set without [lsearch -all -inline -not -exact [lmap pair $buffered {lindex $pair 4}] ""]
    puts $report [format "    %-22s %7d %9d %8d %9.3f %8.1f %9.1f %8.1f %6.1f" $label [llength $group] \
      [llength $buffered] $buffers [expr {[llength $group] ? $buffers / double([llength $group]) : 0.0}] \
      [mean [lmap pair $group {lindex $pair 1}]] [mean [lmap pair $buffered {lindex $pair 1}]] [median $without] \
      [mean [lmap pair $group {lindex $pair 5}]]]
  }
}

set heading [format "    %-22s %7s %9s %8s %9s %8s %9s %8s %6s" "" pairs buffered buffers "per pair" skew \
  "buffered" without um]
puts $report "scan stitch pairs by the clock-tree leaf of their two registers"
puts $report "([llength $pairs] pairs, and $chain_heads chain heads at scan_in ports; skew in ps as above, mean over"
puts $report "all pairs and over the buffered ones; without: median slack of the buffered pairs less their buffers;"
puts $report "um: mean distance)"
puts $report $heading
pair_rows $report $pairs {"same leaf" "other leaf, same gate" "other gate"}

set binned {}
foreach pair $pairs {
  set skew [lindex $pair 1]
  if {$skew < 0} {
    set bin "below 0 ps"
  } elseif {$skew >= 20} {
    set bin "20 ps and more"
  } else {
    set low [expr {5 * int($skew / 5)}]
    set bin "$low to [expr {$low + 5}] ps"
  }
  lappend binned [list $bin {*}[lrange $pair 1 end]]
}
puts $report "the same pairs by skew"
puts $report $heading
pair_rows $report $binned {"below 0 ps" "0 to 5 ps" "5 to 10 ps" "10 to 15 ps" "15 to 20 ps" "20 ps and more"}

# pairs across leaves or gates at the rate of the closer pairs
foreach {near far} {"same leaf" "other leaf, same gate" "other leaf, same gate" "other gate"} {
  set group [lsearch -all -inline -exact -index 0 $pairs $near]
  set buffers [tcl::mathop::+ 0 {*}[lmap pair $group {lindex $pair 2}]]
  set rate [expr {[llength $group] ? $buffers / double([llength $group]) : 0.0}]
  set group [lsearch -all -inline -exact -index 0 $pairs $far]
  set buffers [tcl::mathop::+ 0 {*}[lmap pair $group {lindex $pair 2}]]
  puts $report [format "%s pairs: %d with %d hold buffers, %.0f at the %s rate of %.3f a pair" $far [llength $group] \
    $buffers [expr {$rate * [llength $group]}] $near $rate]
}
puts $report ""

# macros: their clock against the flops that launch into them
set macro_buffers {}
foreach member [dict get $members macro] {
  set figures [lindex $member 1]
  if {$figures ne "" && [dict get $figures end_master] in $macro_masters} {
    dict incr macro_buffers [file dirname [dict get $figures end]]
  }
}

set clock_rows {}
set hold_rows {}
set macro_without {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [get_full_name [sta::db_to_sta_inst $inst]]
  set clock_pin [sta_pin [$inst findITerm wclk]]
  lassign [clock_arrival $clock_pin] macro_early macro_late

  # the macro's own clock buffer and the gate in front of it
  set drivers [clock_path $clock_pin]
  set buffer_input [sta_pin [[[lindex $drivers 0] getInst] findITerm A]]
  set gate [clock_gate $drivers]
  if {$gate eq ""} {
    error "hold_buffers: no clock gate in front of $name"
  }
  set gate_output [sta_pin $gate]

  set pins 0
  set buffered 0
  set launches {}
  set needs {}
  set slacks {}
  set withouts {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {wclk rclk}} {
      continue
    }
    incr pins
    set ends [find_timing_paths -to [sta_pin $iterm] -path_delay min]
    if {![llength $ends] || ![timed [get_property [lindex $ends 0] slack]]} {
      continue
    }
    set figures [path_figures [lindex $ends 0]]
    if {[dict get $figures buffers]} {
      incr buffered
    }
    if {[llength [dict get $figures launch]]} {
      dict set launches [dict get $figures start] [lindex [dict get $figures launch] 0]
    }
    lappend needs [expr {[dict get $figures required] - $macro_late}]
    lappend slacks [dict get $figures slack]
    lappend withouts [dict get $figures without]
  }
  if {![llength $slacks]} {
    error "hold_buffers: no timed hold path into $name"
  }
  lappend macro_without {*}$withouts
  set launch [mean [dict values $launches]]
  set outgoing [find_timing_paths -from [get_cells -of_objects $clock_pin] -path_delay min]
  set out_slack [expr {[llength $outgoing] ? [get_property [lindex $outgoing 0] slack] : "none"}]
  lappend clock_rows [format "  %-36s %7.1f %7.1f %7.1f %7.1f %7.1f %+9.1f %8.1f" $name \
    [get_property $gate_output arrival_min_rise] [get_property $buffer_input arrival_min_rise] $macro_early \
    $macro_late $launch [expr {$macro_early - $launch}] [distance $gate_output $buffer_input]]
  lappend hold_rows [format "  %-36s %6.1f %5d %8d %7d %7.1f %8.1f %7s" $name [median $needs] $pins $buffered \
    [expr {[dict exists $macro_buffers $name] ? [dict get $macro_buffers $name] : 0}] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::min {*}$withouts] \
    [expr {[timed $out_slack] ? [format %.1f $out_slack] : $out_slack}]]
}
if {![llength $clock_rows]} {
  error "hold_buffers: no register-file macro in $stage_db"
}

puts $report "register-file macro clocks (early arrival in ps at the clock gate output, at the macro's own clock buffer"
puts $report "and at the macro, with its late arrival; launch: mean early arrival at the registers that start the worst"
puts $report "hold path into each input pin; gate-buffer: wire span from the gate output to that buffer)"
puts $report [format "  %-36s %7s %7s %7s %7s %7s %9s %8s" macro gate buffer early late launch macro-lnch \
  "gate-buf"]
puts $report [join $clock_rows \n]
puts $report "register-file macro inputs (need: required time less the late macro arrival, i.e. hold time and"
puts $report "uncertainty less the credit; buffered: input pins with hold buffers on their worst path; buffers:"
puts $report "macro-class buffers that end there; worst, without: hold slack over the input pins with and without"
puts $report "them; out: worst hold slack of the paths out of the macro)"
puts $report [format "  %-36s %6s %5s %8s %7s %7s %8s %7s" macro need pins buffered buffers worst without out]
puts $report [join $hold_rows \n]

# input pins still short of the repair's margin with an earlier macro clock
puts $report "macro input pins short of the $margin ps hold margin without buffers ([llength $macro_without] timed"
puts $report [format "pins, median slack without buffers %.1f ps), by how much earlier the macros were clocked:" \
  [median $macro_without]]
set line " "
foreach shift {0 10 20 30 40 50 60 80} {
  set short 0
  foreach without $macro_without {
    if {$without + $shift < $margin} {
      incr short
    }
  }
  append line " $shift ps: $short,"
}
puts $report [string trimright $line ,]

set over {}
puts $report ""
puts $report "limits"
foreach {name count} [list macro [llength [dict get $members macro]] total [dict size $hold_names]] {
  set limit [dict get $limits $name]
  set verdict [expr {$count > $limit ? "FAIL" : "pass"}]
  set line [format "  %-4s %-6s %5d hold buffers, limit %d" $verdict $name $count $limit]
  puts $report $line
  flow_log [string trim $line]
  if {$count > $limit} {
    lappend over "$name $count > $limit"
  }
}

close $report
file rename -force $list_file.new $list_file
file rename -force $report_file.new $report_file
flow_log "report: $report_file"
if {[llength $over]} {
  error "hold_buffers: over the limit: [join $over {, }]"
}
