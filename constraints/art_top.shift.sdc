# clocks
# Both clocks come from the tester at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# operating mode
# Shift runs with the chains selected, every clock gate open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# core domain ports
# In test mode rst_n reaches the flops directly, so it is timed like any other input.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {rst_n lookup_valid lookup_key* lookup_tag* result_ready node_wr_valid node_wr_addr* node_wr_data* axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast scan_en test_mode}]
set core_outputs [get_ports {lookup_ready result_valid result_tag* result_status* result_value* node_wr_ready axi_arvalid axi_araddr* axi_arid* axi_rready}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring domain ports
# Chain 15 holds the ring domain.
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_out_ready scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* ring_in_ready scan_out[15]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# crossings between clk and ring_clk
# The tester runs the two clocks from separate pins, and functional crossings still pass the
# request and acknowledge handshake. One shift period bounds them from ring_clk to clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The same bound holds from clk to ring_clk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The clocks have no fixed phase, so a hold check from ring_clk to clk means nothing. The bound
# above keeps the setup side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Likewise from clk to ring_clk, whose setup side keeps its bound.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
