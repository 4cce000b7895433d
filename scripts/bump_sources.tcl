# feed points of the static drop analysis at the bump sites above the block
# Each rail has a bump every 50 um both ways, VSS offset from VDD by 25 um,
# the joint pattern centred on the die. A bump feeds every M9 strap of its
# net that runs under its 16 um pad, at three points along the strap.
# Prints the sources as TOML, or writes them to BUMPS_FILE.
source $::env(FLOW_BLOCK)/setup.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0
set layer M9

# vertical M9 straps of a net as {x y_low y_high}
proc straps {net_name} {
  global block dbu layer
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$wire getDY] > [$wire getDX]} {
        lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
          [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      }
    }
  }
  lsort -real -index 0 $found
}

proc bump_points {net_name offset} {
  global width height pitch pad
  set lines {}
  set x_first [expr {fmod($width / 2 + $offset + 10 * $pitch, $pitch)}]
  set y_first [expr {fmod($height / 2 + $offset + 10 * $pitch, $pitch)}]
  set half [expr {$pad / 2}]
  set nets [straps $net_name]
  for {set x $x_first} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $y_first} {$y < $height} {set y [expr {$y + $pitch}]} {
      foreach strap $nets {
        lassign $strap sx low high
        if {$sx < $x - $half || $sx > $x + $half} {
          continue
        }
        foreach step {-1 0 1} {
          set py [expr {$y + $step * $pad / 3.0}]
          if {$py >= $low && $py <= $high} {
            lappend lines [format {  ["%s", %.3f, %.3f],} $::layer $sx $py]
          }
        }
      }
    }
  }
  return $lines
}

set text "\[power\]\n"
foreach {net offset} [list VDD [expr {-$pitch / 4}] VSS [expr {$pitch / 4}]] {
  append text "sources.$net = \[\n[join [bump_points $net $offset] \n]\n\]\n"
}
if {[info exists ::env(BUMPS_FILE)]} {
  set handle [open $::env(BUMPS_FILE) w]
  puts -nonewline $handle $text
  close $handle
} else {
  puts -nonewline $text
}
