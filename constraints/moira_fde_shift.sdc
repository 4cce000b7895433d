# clocks from the tester, timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# scan shift mode
# scan_en high selects the scan input of every flop and opens every clock gate. OpenSTA then passes no rising edge
# through the kit's clock-gate view, so the gated registers are timed in this mode only with the mended copy of that view
# that the sign-off command provides; the flow's own timing of this mode leaves them untimed.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]
set input_budget [expr {0.40 * 10000}]
set output_budget [expr {0.45 * 10000}]

# clk ports
set clk_inputs [get_ports {adc_valid adc_data[*] scan_en scan_in[*]}]
set_input_delay {*}$clk_arrival -max $input_budget $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs
set clk_outputs [get_ports {b0_* b1_* b2_*}]
set_output_delay {*}$clk_arrival -max $output_budget $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# reg_clk ports
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_arrival -max $input_budget $register_inputs
set_input_delay {*}$reg_clk_arrival -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_arrival -max $output_budget $register_outputs
set_output_delay {*}$reg_clk_arrival -min 0 $register_outputs

# scan outputs count from the clock of the flop that ends their chain, which is reg_clk behind the tail
set scan_outputs_clk {}
set scan_outputs_reg_clk {}
set reg_clk_flops [lmap flop [all_registers -clock reg_clk -edge_triggered] {get_full_name $flop}]
foreach port [get_ports {scan_out[*]}] {
  set last [lmap cell [get_fanin -to $port -flat -startpoints_only -only_cells] {get_full_name $cell}]
  if {[lindex $last 0] in $reg_clk_flops} {
    lappend scan_outputs_reg_clk $port
  } else {
    lappend scan_outputs_clk $port
  }
}
set_output_delay {*}$clk_arrival -max $output_budget $scan_outputs_clk
set_output_delay {*}$clk_arrival -min 0 $scan_outputs_clk
if {[llength $scan_outputs_reg_clk]} {
  set_output_delay {*}$reg_clk_arrival -max $output_budget $scan_outputs_reg_clk
  set_output_delay {*}$reg_clk_arrival -min 0 $scan_outputs_reg_clk
}

# asynchronous resets
# each reset pin feeds only its own two-flop synchronizer, so its path keeps the functional bound of one clk period
# instead of being timed against the tester clock, and its hold check is dropped
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# While scan_en is high every flop takes its scan input, so the crossings between the clocks carry nothing. The timer
# still checks the idle D pins of scan flops, so hold is dropped on flop-to-flop paths between the clocks. The lockup
# latch ahead of the reg_clk tail and the scan outputs keep their hold checks, and setup stays timed at the tester period.
set_false_path -hold -from [all_registers -clock clk -edge_triggered] -to [all_registers -clock reg_clk -edge_triggered]
set_false_path -hold -from [all_registers -clock reg_clk -edge_triggered] -to [all_registers -clock clk -edge_triggered]
