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

  localparam int ROWS = 2;
  localparam int ROW_BANKS = BANKS / ROWS;

  // Station data registers load while reset is high, and their merged inputs are zero by then,
  // so after reset return_data holds zero or the last line returned to the lane. It is valid
  // only with return_valid.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [ROWS-1:0]        station_valid;
    logic [ROWS-1:0][255:0] station_data;

    // row stations
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [ROW_BANKS-1:0] hit;
      logic                 row_valid;
      logic [255:0]         row_data;
      logic                 row_enable;
      logic                 row_clk;
      logic [255:0]         row_line;

      for (genvar k = 0; k < ROW_BANKS; k++) begin : g_bank
        assign hit[k] = bank_valid[r * ROW_BANKS + k] && bank_lane[r * ROW_BANKS + k][l];
      end

      always_comb begin
        row_data = '0;
        for (int k = 0; k < ROW_BANKS; k++) begin
          row_data = row_data | (bank_data[r * ROW_BANKS + k] & {256{hit[k]}});
        end
      end

      assign row_valid = |hit;

      always_ff @(posedge clk) begin
        if (reset)
          station_valid[r] <= 1'b0;
        else
          station_valid[r] <= row_valid;
      end

      assign row_enable = row_valid || reset;

      art_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (test_mode),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_line <= row_data;
      end

      assign station_data[r] = row_line;
    end

    // corner station
    logic         fetch_hit;
    logic         corner_valid;
    logic [255:0] corner_data;
    logic         corner_enable;
    logic         corner_clk;
    logic [255:0] corner_line;

    assign fetch_hit = fetch_valid && fetch_lane[l];
    assign corner_valid = |station_valid || fetch_hit;

    always_comb begin
      corner_data = fetch_data & {256{fetch_hit}};
      for (int r = 0; r < ROWS; r++) begin
        corner_data = corner_data | (station_data[r] & {256{station_valid[r]}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        return_valid[l] <= 1'b0;
        return_error[l] <= 1'b0;
      end else begin
        return_valid[l] <= corner_valid;
        return_error[l] <= fetch_hit && fetch_error;
      end
    end

    assign corner_enable = corner_valid || reset;

    art_clock_gate u_corner_gate (
      .clk         (clk),
      .enable      (corner_enable),
      .test_enable (test_mode),
      .gated_clk   (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
      corner_line <= corner_data;
    end

    assign return_data[l] = corner_line;
  end

endmodule
