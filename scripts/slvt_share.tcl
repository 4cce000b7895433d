# share of standard cells in the SLVT flavour; taps, fill and macros do not count
proc slvt_share {block} {
  set slvt 0
  set total 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr total
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  list $slvt $total
}
