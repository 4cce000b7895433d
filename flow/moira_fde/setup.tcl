foreach library [glob $::env(FLOW_LIB)/*.tcl] {
  source $library
}

namespace eval ::flow {
  variable block_dir $::env(FLOW_BLOCK)

  # floorplan
  variable utilization 0.63
  variable aspect 2.0
  variable min_core_height 108.0
  # core width and height in um, frozen with the RTL; empty derives them
  variable core_size {247.104 123.660}
  variable core_margin 2.16
  variable front_share 0.28
  variable channel 16.0
  variable macro_halo 1.0
  variable tap_cell TAPCELL_ASAP7_75t_R
  variable tap_distance 25

  # macro masters and their instances
  variable narrow_macro fakeregfile_64x64
  variable tall_macro fakeregfile_128x64
  variable bands {0 1 2}
  variable band_macro {g_band\[%d\].u_band.%s.*}

  # layers
  variable signal_layers M2-M7
  variable clock_layers M4-M7
  variable pin_layer_horizontal M4
  variable pin_layer_vertical M5
  variable clock_layer M5
  variable top_layer_resistance {M8 8.4e-3 M9 8.9e-3}

  # cells
  variable layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC* DFFHQx4* DFFLQx4* DFFASRHQN*}
  variable port_buffer BUFx4_ASAP7_75t_R

  # scan
  variable scan_chains 8
  variable scan_pairs {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
  variable lockup_latch DLLx1_ASAP7_75t_R
  variable scan_tail_clock reg_clk
  # scan_out of this chain is launched by a reg_clk flop
  variable scan_tail_chain 4

  # placement regions, honoured by global placement only
  variable spine_width 30.0
  variable tap_lane 8.0
  variable spine_cells {u_split.* u_reorder.*}
  variable port_strip 10.8
  variable port_strip_width 30.0
  variable port_cells {u_regport.* u_reg_reset_sync.*}

  # placement
  variable place_density 0.68
  variable setup_margin 10
  variable hold_margin 5
  # options of the final hold repair that only the layout tool takes, set by its hook
  variable final_hold_options {}
  # percent of the slew and load limits kept in hand by every design repair
  variable slew_margin 20
  variable cap_margin 10

  # clock tree
  variable clock_root_buffer BUFx12_ASAP7_75t_L
  variable clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  variable macro_clock_buffer BUFx16f_ASAP7_75t_L
  # register-file port gates: first tree level above the wrapper's gate, and
  # the lead in ps at the fast corner that moves a macro's gates further up
  variable macro_clock_level 1
  variable macro_clock_lead 25
  variable macro_clock_rounds 3

  # routing
  variable route_adjustment 0.25
  variable fillers {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

  # path groups for the timing summary
  variable enable_sources {enable_replica_q*}
  variable broadcast_sources {u_split.broadcast_q*}
}
