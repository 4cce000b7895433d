# early static drop on the placed design, fed only at the bump sites
source $::env(FLOW_BLOCK)/setup.tcl
flow_load_stage $::env(PLACE_DB)
estimate_parasitics -placement

set out $::env(IR_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set supply 0.63
set pitch 50.0
set pad 16.0
set macro_power 0.003

# each macro draws the specification's figure
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_power
    incr macros
  }
}

# bumps of each rail on a 50 um pitch both ways, VSS offset from VDD by
# 25 um, the joint pattern centred on the die. The pad's footprint on M9 is
# the feed area, so every strap of the net under it counts.
proc bump_sources {file offset volts} {
  global die dbu pitch pad
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set x_first [expr {fmod($width / 2 + $offset + 10 * $pitch, $pitch)}]
  set y_first [expr {fmod($height / 2 + $offset + 10 * $pitch, $pitch)}]
  set handle [open $file w]
  set count 0
  for {set x $x_first} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $y_first} {$y < $height} {set y [expr {$y + $pitch}]} {
      puts $handle "$x, $y, $pad, $volts"
      incr count
    }
  }
  close $handle
  return $count
}
set vdd_bumps [bump_sources $out/vdd.vsrc [expr {-$pitch / 4}] $supply]
set vss_bumps [bump_sources $out/vss.vsrc [expr {$pitch / 4}] 0.0]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -vsrc $out/vdd.vsrc -voltage_file $out/vdd.csv -error_file $out/vdd.err
analyze_power_grid -net VSS -vsrc $out/vss.vsrc -voltage_file $out/vss.csv -error_file $out/vss.err

# worst drop from the pin voltages
proc worst_drop {file supply ground} {
  set handle [open $file]
  gets $handle
  set worst 0.0
  while {[gets $handle line] >= 0} {
    set volts [lindex [split $line ,] end]
    if {![string is double -strict [string trim $volts]]} {
      continue
    }
    set drop [expr {$ground ? $volts : $supply - $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  return $worst
}
set vdd_drop [worst_drop $out/vdd.csv $supply 0]
set vss_drop [worst_drop $out/vss.csv $supply 1]

set report [open $out/ir.rpt w]
puts $report [format "supply %.2f V, %d macros at %.0f mW, cells by the slow corner's power" $supply $macros [expr {$macro_power * 1000}]]
puts $report [format "bumps: %d VDD and %d VSS, %.0f um pitch each, %.0f um pads" $vdd_bumps $vss_bumps $pitch $pad]
puts $report [format "VDD worst drop %.2f mV (%.2f %%)" [expr {$vdd_drop * 1000}] [expr {100 * $vdd_drop / $supply}]]
puts $report [format "VSS worst rise %.2f mV (%.2f %%)" [expr {$vss_drop * 1000}] [expr {100 * $vss_drop / $supply}]]
close $report
report_power > $out/power.rpt
