switch $scan_step {
  swap {
    set swapped [flow_scan_swap $::flow::scan_pairs scan_en]
    global_connect
    flow_log "scan flops: $swapped"
  }

  stitch {
    set block [ord::get_db_block]
    set tail {}
    foreach cell [all_registers -clock $::flow::scan_tail_clock -edge_triggered] {
      lappend tail [$block findInst [get_full_name $cell]]
    }
    set flops {}
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $tail} {
        lappend flops $inst
      }
    }

    # columns about 2 um wide, an even number of them in each strip
    set strip [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron]) / $::flow::scan_chains}]
    set columns [expr {2 * max(1, round($strip / 4.0))}]

    set in_ports {}
    set out_ports {}
    for {set chain 0} {$chain < $::flow::scan_chains} {incr chain} {
      lappend in_ports scan_in\[$chain\]
      lappend out_ports scan_out\[$chain\]
    }
    set lengths [flow_scan_stitch $flops $tail $::flow::scan_tail_chain $::flow::scan_chains $in_ports $out_ports \
      $::flow::lockup_latch $columns *stage1_q*]
    global_connect
    flow_log "scan chains: $lengths ([llength $tail] $::flow::scan_tail_clock flops at the end of chain $::flow::scan_tail_chain)"
    set report [open $::env(PLACE_DIR)/scan_chains.rpt w]
    puts $report "chains $::flow::scan_chains"
    puts $report "lengths $lengths"
    puts $report "tail [llength $tail] $::flow::scan_tail_clock flops at the end of chain $::flow::scan_tail_chain"
    close $report
  }
}
