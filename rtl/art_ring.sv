module art_ring
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,
  output pointer_t              config_root,
  output region_t               config_region,
  output logic [LANES-1:0]      config_lane_enable,
  output logic                  config_valid,
  input  logic [LANES-1:0]      lane_drained,
  input  logic [COUNT_BITS-1:0] stale_count,
  input  logic [COUNT_BITS-1:0] bus_error_count,
  input  logic [COUNT_BITS-1:0] fault_count
);

endmodule
