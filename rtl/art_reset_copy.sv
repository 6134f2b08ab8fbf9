module art_reset_copy (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  output logic local_reset
);

  logic copy;

  // Every unit keeps its own copy, placed by its flops, so that no reset net reaches thousands of
  // flops in one cycle. The keep attribute stops synthesis from merging the copies into one.
  (* keep *)
  always_ff @(posedge clk) begin
    copy <= reset;
  end

  // in test mode the reset comes straight from the synchronizer's bypass, as the pin gives it
  assign local_reset = test_mode ? reset : copy;

endmodule
