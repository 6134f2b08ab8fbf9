module art_ret_xbar
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_mode,
  input  logic [BANKS-1:0]            bank_valid,
  input  logic [BANKS-1:0][LANES-1:0] bank_lane,
  input  logic [BANKS-1:0][255:0]     bank_data,
  input  logic                        fetch_valid,
  input  logic [LANES-1:0]            fetch_lane,
  input  logic                        fetch_error,
  input  logic [255:0]                fetch_data,
  output logic [LANES-1:0]            return_valid,
  output logic [LANES-1:0]            return_error,
  output logic [LANES-1:0][255:0]     return_data
);

endmodule
