module art_ctx_store
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic [LANES-1:0]               writeback_valid,
  input  logic [LANES-1:0][CTX_BITS-1:0] writeback_id,
  input  context_t [LANES-1:0]           writeback_context,
  output logic [LANES-1:0]               writeback_ready,
  output logic                           written_valid,
  output logic [CTX_BITS-1:0]            written_id,
  input  logic                           intake_valid,
  input  logic [CTX_BITS-1:0]            intake_id,
  input  context_t                       intake_context,
  output logic                           intake_grant,
  input  logic                           schedule_read_valid,
  input  logic [CTX_BITS-1:0]            schedule_read_id,
  output logic                           schedule_read_grant,
  input  logic                           fetch_read_valid,
  input  logic [CTX_BITS-1:0]            fetch_read_id,
  output logic                           fetch_read_grant,
  output context_t                       read_context
);

endmodule
