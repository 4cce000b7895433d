namespace eval ::flow {
  # cluster contents: master, count, tie level
  # The kit has no two-input multiplexer, so AO22x1 with one of the
  # inverters on its select serves as one. The flop is the scan twin of the
  # design's own flops. Each kind is tied to the level at which the kit's
  # Liberty gives it the least leakage.
  variable spare_cells {
    INVx2_ASAP7_75t_R   2 high
    BUFx2_ASAP7_75t_R   2 low
    NAND2x1_ASAP7_75t_R 2 low
    NOR2x1_ASAP7_75t_R  2 high
    AOI21x1_ASAP7_75t_R 1 high
    OAI21x1_ASAP7_75t_R 1 low
    XOR2x1_ASAP7_75t_R  1 high
    AO22x1_ASAP7_75t_R  1 high
    SDFHx1_ASAP7_75t_R  1 high
  }
  variable spare_tie_low TIELOx1_ASAP7_75t_R
  variable spare_tie_high TIEHIx1_ASAP7_75t_R
  variable spare_rows 2

  # sites: grid pitch x and y, gap beyond a macro's halo, depth from a pin edge
  variable spare_pitch {25.0 25.0}
  variable spare_macro_gap 0.5
  variable spare_pin_depth 4.0
  variable spare_pin_groups {
    adc           {adc_*}
    band0         {b0_*}
    band1         {b1_*}
    band2         {b2_*}
    register_port {reg_*}
    clock_reset   {clk rst_n scan_en}
  }
}

flow_spare_start $::flow::spare_cells $::flow::spare_tie_low $::flow::spare_tie_high $::flow::tap_cell

# macro and pin clusters first, then the grids around them
flow_spare_macros $::flow::spare_macro_gap $::flow::spare_rows $::flow::macro_halo
dict for {name patterns} $::flow::spare_pin_groups {
  flow_spare_pins $name $patterns $::flow::spare_pin_depth $::flow::spare_rows
}
set spare_regions [flow_spare_regions]
dict for {name box} $spare_regions {
  flow_spare_grid $name $box $::flow::spare_pitch $::flow::spare_rows {} $::flow::macro_halo
}
flow_spare_grid core [flow_spare_core] $::flow::spare_pitch $::flow::spare_rows [dict values $spare_regions] \
  $::flow::macro_halo

global_connect
flow_spare_report $::env(PLACE_DIR)/spare_cells.rpt $::env(PLACE_DIR)/spare_cells.txt
