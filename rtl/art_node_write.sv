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

endmodule
