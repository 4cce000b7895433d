# final routed design: router violations, unrouted nets and slack on extracted wires
source $::env(FLOW_BLOCK)/setup.tcl
flow_load_stage $::env(FINAL_DB) {slow fast} 1

set block [ord::get_db_block]
set out $::env(CHECKS_DIR)
set failures 0
set lines {}

proc verdict {name ok detail} {
  if {!$ok} {
    incr ::failures
  }
  lappend ::lines [format "%-4s %-16s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
}

# the router's own report of the last detailed route
set drc_file [file join $::env(FINAL_DIR) drc.rpt]
set violations -1
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
verdict router_drc [expr {$violations == 0}] \
  [expr {$violations < 0 ? "no report from the router" : "$violations violations"}]

# signal nets with two or more pins and no wire, and opens in the wiring
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted [expr {![llength $unrouted]}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"
set opens [check_wiring]
verdict opens [expr {$opens == 0}] "$opens faults in the wiring"

# slack at both corners on extracted wires
foreach corner {slow fast} {
  read_spef -corner $corner [file join $::env(FINAL_DIR) $::env(DESIGN).spef]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict setup [expr {$setup >= 0}] [format "worst %.1f ps, total %.1f ps" $setup [total_negative_slack -max]]
verdict hold [expr {$hold >= 0}] [format "worst %.1f ps, total %.1f ps" $hold [total_negative_slack -min]]

set report [open $out/route.rpt w]
puts $report [join $lines \n]
puts $report "[expr {$failures ? "FAIL" : "PASS"}]: $failures of [llength $lines] checks failed"
close $report
puts [join $lines \n]
if {$failures} {
  exit 1
}
