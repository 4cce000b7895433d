source $::env(FLOW_BLOCK)/setup.tcl

set corner [flow_env VIEW_CORNER]
set out $::env(VIEWS_DIR)
set name $::env(DESIGN)

# abstract for the level above
if {$corner eq ""} {
  flow_read_libraries slow
  read_db $::env(FINAL_DB)
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  exit
}

# one corner a session
# With several corners loaded, every model takes the slow clock-to-output.
# The constraints have no port drivers, since a driver's delay would be
# counted into every arc of the model.
flow_read_libraries $corner
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
flow_set_rc

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
