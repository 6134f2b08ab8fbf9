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

  // request register
  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row;
  logic                           write_request;
  logic [ROW_BITS-1:0]            write_address;
  logic [255:0]                   write_line;
  logic                           request_enable;
  logic                           request_clk;
  logic                           write_enable;
  logic                           write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= request_valid;
    end
  end

  // A node write accepted before a core reset is still written, so its path has no reset. It
  // drains within the reset, because node_wr_ready is low from the second cycle of reset.
  always_ff @(posedge clk) begin
    write_request <= write_valid;
  end

  // Rows and write data are used only under their valid bits. Their gates also keep synthesis
  // from merging the copies that every bank holds at its own mouth.
  assign request_enable = |request_valid || reset;

  art_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lane_row <= request_row;
  end

  assign write_enable = write_valid || reset;

  art_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= write_row;
    write_line <= write_data;
  end

  // round-robin over lanes, one pointer for each turn of the 10-cycle lane loop
  // A context that loses asks again exactly 10 cycles later, so with one shared pointer the lanes
  // could win in a pattern locked to the loop and starve some contexts. The pointer set in a cycle
  // is used again 10 cycles later, so the same contexts meet on every turn and each one wins within
  // LANES turns. The pointers run through a line of 10 registers rather than being indexed.
  localparam int TURN = 10;

  logic [TURN-1:0][LANES-1:0] after_last;
  logic [LANES-1:0] after_now;
  logic [LANES-1:0] after_grant;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] lane_grant;
  logic             taken;

  assign after_now = after_last[TURN-1];
  assign waiting = lane_valid & after_now;
  assign candidates = |waiting ? waiting : lane_valid;

  always_comb begin
    lane_grant = '0;
    taken = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_grant[l] = candidates[l] && !taken;
      taken = taken || candidates[l];
    end
  end

  always_comb begin
    after_grant = '0;
    for (int l = 1; l < LANES; l++) begin
      after_grant[l] = after_grant[l - 1] || lane_grant[l - 1];
    end
  end

  // a node write wins and leaves the lane order of its turn as it was
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else begin
      after_last[TURN-1:1] <= after_last[TURN-2:0];
      after_last[0] <= (!write_request && |lane_valid) ? after_grant : after_now;
    end
  end

  // macro address and enable
  logic [ROW_BITS-1:0] lane_address;
  logic [ROW_BITS-1:0] macro_address;
  logic                macro_enable;
  logic [255:0]        read_line;

  always_comb begin
    lane_address = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_address = lane_address | (lane_row[l] & {ROW_BITS{lane_grant[l]}});
    end
  end

  assign macro_address = write_request ? write_address : lane_address;
  assign macro_enable = write_request || |lane_valid;

  // line bits 127:0
  art_sram_node u_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_request),
    .address    (macro_address),
    .write_data (write_line[127:0]),
    .read_data  (read_line[127:0])
  );

  // line bits 255:128
  art_sram_node u_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_request),
    .address    (macro_address),
    .write_data (write_line[255:128]),
    .read_data  (read_line[255:128])
  );

  // read valid and lane, beside the macro edge
  logic             read_valid;
  logic [LANES-1:0] read_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_lane <= '0;
    end else begin
      read_valid <= !write_request && |lane_valid;
      read_lane <= lane_grant & {LANES{!write_request}};
    end
  end

  // output register
  logic out_enable;
  logic out_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_lane <= '0;
    end else begin
      out_valid <= read_valid;
      out_lane <= read_lane;
    end
  end

  assign out_enable = read_valid || reset;

  art_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  // out_data keeps its last line while idle, so the row merge of the return crossbar ANDs it with out_valid and out_lane
  always_ff @(posedge out_clk) begin
    out_data <= read_line;
  end

endmodule
