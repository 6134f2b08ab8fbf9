module art_intake
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                lookup_valid,
  output logic                lookup_ready,
  input  logic [127:0]        lookup_key,
  input  logic [7:0]          lookup_tag,
  input  pointer_t            config_root,
  input  region_t             config_region,
  input  logic                config_valid,
  input  logic [LANES-1:0]    config_lane_enable,
  input  logic                release_valid,
  input  logic [CTX_BITS-1:0] release_id,
  output logic                write_valid,
  output logic [CTX_BITS-1:0] write_id,
  output context_t            write_context,
  input  logic                write_grant,
  output logic                ready_valid,
  output logic [CTX_BITS-1:0] ready_id
);

endmodule
