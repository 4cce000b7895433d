proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# libraries of the slow corner, or of several corners by name
proc flow_read_libraries {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs $::env([string toupper $corner]_LIBS)
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      if {$several} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# wire values of the kit, with the clock estimated on M5
proc flow_set_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::flow::clock_layer
  foreach {layer resistance} $::flow::top_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}

# a saved stage with its libraries and constraints
# Behind the clock tree the port budgets count from the built tree.
proc flow_load_stage {db {corners slow} {tree 0}} {
  flow_read_libraries $corners
  read_db $db
  set ::clock_tree_built $tree
  read_sdc $::env(SDC_FLOW)
  if {$tree} {
    set_propagated_clock [all_clocks]
  }
  flow_set_rc
  set_dont_use $::flow::layout_dont_use
}

proc flow_save_stage {dir {with_def 0}} {
  set name $::env(DESIGN)
  write_db $dir/$name.odb
  if {$with_def} {
    write_def $dir/$name.def
  }
}

# tool settings that stay out of the flow's own scripts
proc flow_hook {name} {
  set hook [file join [flow_env FLOW_HOOKS] $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# unit of a flat cell name: its first level, or two below a generate loop
# Cells that the layout adds have no level and count with the top.
proc flow_unit_of {name} {
  set parts [split [string map {\\ {}} $name] .]
  if {[llength $parts] == 1} {
    return "(top level)"
  }
  if {[string match g_* [lindex $parts 0]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc flow_log {text} {
  puts "flow: $text"
}
