module art_req_xbar
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic [LANES-1:0]               request_valid,
  input  logic [LANES-1:0][2:0]          request_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0] request_row,
  output logic [BANKS-1:0][LANES-1:0]    bank_valid,
  output logic [LANES-1:0][ROW_BITS-1:0] bank_row
);

endmodule
