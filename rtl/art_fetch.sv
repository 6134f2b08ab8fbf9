module art_fetch
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           written_valid,
  input  logic [CTX_BITS-1:0]            written_id,
  output logic                           read_valid,
  output logic [CTX_BITS-1:0]            read_id,
  input  logic                           read_grant,
  input  context_t                       read_context,
  input  region_t                        region,
  output logic                           axi_arvalid,
  input  logic                           axi_arready,
  output logic [39:0]                    axi_araddr,
  output logic [5:0]                     axi_arid,
  input  logic                           axi_rvalid,
  output logic                           axi_rready,
  input  logic [255:0]                   axi_rdata,
  input  logic [5:0]                     axi_rid,
  input  logic [1:0]                     axi_rresp,
  input  logic                           axi_rlast,
  output logic                           return_valid,
  output logic [CTX_BITS-1:0]            return_id,
  output logic [BUF_BITS-1:0]            return_buffer,
  input  logic                           return_ready,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES-1:0][BUF_BITS-1:0] lane_buffer,
  output logic                           out_valid,
  output logic [LANES-1:0]               out_lane,
  output logic                           out_error,
  output logic [255:0]                   out_data,
  output logic [COUNT_BITS-1:0]          stale_count,
  output logic [COUNT_BITS-1:0]          bus_error_count
);

endmodule
