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

  // bank select
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_valid[b][l] = request_valid[l] && request_bank[l] == 3'(b);
    end
  end

  // every bank sees every lane's row
  assign bank_row = request_row;

endmodule
