module art_node_write
  import art_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         node_wr_valid,
  output logic                         node_wr_ready,
  input  logic [ONCHIP_BITS-1:0]       node_wr_addr,
  input  logic [255:0]                 node_wr_data,
  output logic [BANKS-1:0]             write_valid,
  output logic [1:0][ROW_BITS-1:0]     write_row,
  output logic [1:0][255:0]            write_data
);

  // a node write wins its bank's arbitration, so the port never stalls
  assign node_wr_ready = !reset;

  // skid register
  // The write path has no reset, so that a write accepted before a core reset is still written
  // into its bank. With node_wr_ready low the path empties within three cycles of the reset.
  logic                   skid_valid;
  logic [ONCHIP_BITS-1:0] skid_addr;
  logic [255:0]           skid_data;

  always_ff @(posedge clk) begin
    skid_valid <= node_wr_valid && node_wr_ready;
  end

  always_ff @(posedge clk) begin
    skid_addr <= node_wr_addr;
    skid_data <= node_wr_data;
  end

  // row stations, with the bank decoded into one valid bit per bank
  logic [1:0] row_hit;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      write_valid[b] <= skid_valid && skid_addr[2:0] == 3'(b);
    end
  end

  // A station is zero unless it carries a write for its own row, so an idle row bus does not
  // toggle and synthesis does not merge the two stations into one.
  for (genvar r = 0; r < 2; r++) begin : g_row
    assign row_hit[r] = skid_valid && skid_addr[2] == 1'(r);

    always_ff @(posedge clk) begin
      write_row[r] <= skid_addr[ONCHIP_BITS-1:3] & {ROW_BITS{row_hit[r]}};
      write_data[r] <= skid_data & {256{row_hit[r]}};
    end
  end

endmodule
