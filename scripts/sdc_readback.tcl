# routed netlist with one corner's libraries
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner $::env(READBACK_CORNER)
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(DESIGN)

# the make rule fails on any message between the two marks
puts "readback start"
read_sdc $::env(READBACK_SDC)
puts "readback end"

set clocks [all_clocks]
if {![llength $clocks]} {
  error "$::env(READBACK_SDC) defines no clock"
}
foreach clock $clocks {
  puts [format "%s period %.1f ps" [get_name $clock] [get_property $clock period]]
}
