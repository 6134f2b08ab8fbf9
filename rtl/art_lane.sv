module art_lane
  import art_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                test_mode,
  input  logic                lane_enable,
  output logic                drained,
  input  logic                stage_valid,
  input  logic [CTX_BITS-1:0] stage_id,
  input  context_t            stage_context,
  input  logic [BUF_BITS-1:0] stage_buffer,
  output logic                slot_free,
  input  logic                stage_take,
  input  region_t             region,
  output logic                request_valid,
  output logic [2:0]          request_bank,
  output logic [ROW_BITS-1:0] request_row,
  output logic                fetch_valid,
  output logic [BUF_BITS-1:0] fetch_buffer,
  input  logic                return_valid,
  input  logic                return_error,
  input  logic [255:0]        return_data,
  output logic                result_valid,
  output logic [CTX_BITS-1:0] result_id,
  output logic [7:0]          result_tag,
  output logic [1:0]          result_status,
  output logic [37:0]         result_value,
  input  logic                result_ready,
  output logic                writeback_valid,
  output logic [CTX_BITS-1:0] writeback_id,
  output context_t            writeback_context,
  input  logic                writeback_ready
);

endmodule
