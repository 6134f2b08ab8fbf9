module art_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first;
  logic second;

  // no scan flop has an asynchronous reset, so the reset is taken in synchronously
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  // in test mode the reset comes straight from the pin, so that it is controllable
  assign reset = test_mode ? !rst_n : !second;

endmodule
