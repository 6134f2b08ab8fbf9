# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# operating mode
# Scan shift and the test bypasses of resets and clock gates are off in functional mode.
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

# host command block: lookup, result and node write
set core_clock [at_mean_arrival clk]
set host_inputs [get_ports {lookup_valid lookup_key* lookup_tag* result_ready node_wr_valid node_wr_addr* node_wr_data*}]
set host_outputs [get_ports {lookup_ready result_valid result_tag* result_status* result_value* node_wr_ready}]
set_input_delay {*}$core_clock -max 444.4 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 444.4 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# memory fabric: AXI4 read master
set fabric_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set fabric_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_rready}]
set_input_delay {*}$core_clock -max 611.05 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 611.05 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# configuration ring
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* ring_in_ready}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports
# Chains 0 to 14 hold the core domain and chain 15 the ring domain. The ports toggle in this mode
# too, because the chain ends are functional flops, so they keep half of their clock's period.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 555.5 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 555.5 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$ring_clock -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# crossings between clk and ring_clk
# Configuration crosses to clk by a request and acknowledge handshake on held registers, and the
# request passes a two-flop synchronizer. The held data is stable for several clk cycles before it
# is sampled, so one clk period bounds its skew to the request well inside that margin.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Counters, drained bits and the resend request cross back to ring_clk the same way, and get the
# same bound, which is far tighter than the ring_clk period that the handshake allows.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The clocks have no phase relation, so a hold check from ring_clk to clk means nothing. The
# bound above keeps the setup side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Likewise from clk to ring_clk, whose setup side keeps its bound.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# asynchronous resets
# rst_n and ring_rst_n are asserted and released at any time and enter two-flop synchronizers on
# their own clock. The input delay only names the clock that samples each pin.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]

# The reset pins have no timing relation to either clock, so the path to the first synchronizer
# stage is bounded by one clk period from the pin instead of by the input delay.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The synchronizers take care of metastability, so the reset pins need no hold check.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
