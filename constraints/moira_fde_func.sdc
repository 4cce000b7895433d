# clocks
create_clock -name clk -period 709 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# functional mode
# scan_en low keeps every scan flop on its functional input and leaves each clock gate to its own enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set reg_clk_arrival [at_mean_arrival reg_clk]

# adc fifo on the west edge
set adc_inputs [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$clk_arrival -max 284 $adc_inputs
set_input_delay {*}$clk_arrival -min 0 $adc_inputs

# demapper on the east edge
set band_outputs [get_ports {b0_* b1_* b2_*}]
set_output_delay {*}$clk_arrival -max 319 $band_outputs
set_output_delay {*}$clk_arrival -min 0 $band_outputs

# register port on the south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clk_arrival -max 2500 $register_inputs
set_input_delay {*}$reg_clk_arrival -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clk_arrival -max 2500 $register_outputs
set_output_delay {*}$reg_clk_arrival -min 0 $register_outputs

# scan ports on the south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_arrival -max [expr {0.40 * 709}] $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs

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
set_output_delay {*}$clk_arrival -max [expr {0.45 * 709}] $scan_outputs_clk
set_output_delay {*}$clk_arrival -min 0 $scan_outputs_clk
if {[llength $scan_outputs_reg_clk]} {
  set_output_delay {*}$reg_clk_arrival -max [expr {0.45 * 5000}] $scan_outputs_reg_clk
  set_output_delay {*}$reg_clk_arrival -min 0 $scan_outputs_reg_clk
}

# asynchronous resets
# each reset pin feeds only its own two-flop synchronizer, so its path is bounded to one clk period instead of timed
# against a clock, and its hold check is dropped
set_max_delay 709 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register port crossings
# the request and done levels cross through two-flop synchronizers, and the address, data and read result they qualify
# stay held until the far side has seen them, so paths between the clocks are bounded to one clk period without hold
set_max_delay 709 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
