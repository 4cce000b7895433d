source $::env(FLOW_BLOCK)/setup.tcl

set corner [flow_env VIEW_CORNER]
set mode [flow_env VIEW_MODE]
set out $::env(VIEWS_DIR)
set name $::env(DESIGN)

# abstract and supply netlist for the level above
if {$corner eq ""} {
  flow_read_libraries slow
  read_db $::env(FINAL_DB)
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog -include_pwr_gnd $out/${name}_supply.v
  exit
}

# one corner a session
# With several corners loaded, every model takes the slow clock-to-output.
# The timing model's constraints have no port drivers, since a driver's delay
# would be counted into every arc of the model.
flow_read_libraries $corner
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
if {$mode eq ""} {
  read_sdc $::env(VIEWS_SDC)
} else {
  read_sdc $::env(VIEW_SDC)
}
set_propagated_clock [all_clocks]
flow_set_rc

# the final stage's one extraction serves every corner, as the kit has one set of RC rules
read_spef $::env(FINAL_SPEF)

# one mode's constraints at the ports
# The mode's SDC counts the port delays from the clock pin of a register near
# the mean arrival, which the level above can't see. The written copy counts
# them from the clock ports instead, with the arrival at that pin added to the
# input delays and taken from the output delays (late for -max, early for
# -min, as the timer applies a reference pin), and it leaves out the lines
# that name objects inside the block.
if {$mode ne ""} {
  set raw $out/${name}_${mode}_${corner}_raw.sdc
  write_sdc -digits 4 $raw
  set file [open $raw]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  file delete $raw

  set lines {}
  set reference {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*?)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
              $line -> command value clock side middle pin rest]} {
        error "no reference pin or side in: $line"
      }
      if {![dict exists $reference $clock]} {
        with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
          error "no rising $clock arrival at $pin"
        }
        dict set reference $clock [dict create pin $pin min $early max $late]
      }
      if {[dict get $reference $clock pin] ne $pin} {
        error "$clock has two reference pins"
      }
      set time [dict get $reference $clock $side]
      set value [expr {$command eq "set_input_delay" ? $value + $time : $value - $time}]
      set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" \
        $command $value $clock $side $middle $rest]
    } elseif {[regexp {get_(pins|cells|nets|lib_cells)} $line]} {
      flow_log "left out: [string range $line 0 120]"
      continue
    }
    lappend lines $line
  }

  set file [open $out/${name}_${mode}_$corner.sdc w]
  puts $file "# $mode mode of $name at its ports, $corner corner"
  puts $file "# port delays count from the clock ports and include the clock arrival at a register near the mean"
  dict for {clock times} $reference {
    puts $file [format "# %s %.2f ps early (-min), %.2f ps late (-max), at %s" $clock \
      [dict get $times min] [dict get $times max] [dict get $times pin]]
  }
  puts $file [join $lines \n]
  close $file
  flow_log "$mode $corner: $reference"
  exit
}

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

# mean register clock arrival, of which the model gives only the extremes
set file [open $out/${name}_${corner}_arrival.txt w]
puts $file "clock mean_arrival_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts $file [format "%s %.3f" $clock_name [mean_clock_arrival $clock_name]]
}
close $file
