module art_results
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES-1:0][CTX_BITS-1:0] lane_id,
  input  logic [LANES-1:0][7:0]          lane_tag,
  input  logic [LANES-1:0][1:0]          lane_status,
  input  logic [LANES-1:0][37:0]         lane_value,
  output logic [LANES-1:0]               lane_ready,
  output logic                           result_valid,
  input  logic                           result_ready,
  output logic [7:0]                     result_tag,
  output logic [1:0]                     result_status,
  output logic [37:0]                    result_value,
  output logic                           release_valid,
  output logic [CTX_BITS-1:0]            release_id,
  output logic [COUNT_BITS-1:0]          fault_count
);

endmodule
