module art_bank
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,
  input  logic [LANES-1:0]               request_valid,
  input  logic [LANES-1:0][ROW_BITS-1:0] request_row,
  input  logic                           write_valid,
  input  logic [ROW_BITS-1:0]            write_row,
  input  logic [255:0]                   write_data,
  output logic                           out_valid,
  output logic [LANES-1:0]               out_lane,
  output logic [255:0]                   out_data
);

endmodule
