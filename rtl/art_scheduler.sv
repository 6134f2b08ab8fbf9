module art_scheduler
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           new_valid,
  input  logic [CTX_BITS-1:0]            new_id,
  input  logic                           return_valid,
  input  logic [CTX_BITS-1:0]            return_id,
  input  logic [BUF_BITS-1:0]            return_buffer,
  output logic                           return_ready,
  output logic                           read_valid,
  output logic [CTX_BITS-1:0]            read_id,
  input  logic                           read_grant,
  input  context_t                       read_context,
  input  logic [LANES-1:0]               lane_enable,
  output logic                           stage_valid,
  output logic [CTX_BITS-1:0]            stage_id,
  output context_t                       stage_context,
  output logic [BUF_BITS-1:0]            stage_buffer,
  input  logic [LANES-1:0]               slot_free,
  output logic [LANES-1:0]               stage_take
);

endmodule
