module art_top
  import art_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lookup_valid,
  output logic         lookup_ready,
  input  logic [127:0] lookup_key,
  input  logic [7:0]   lookup_tag,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [7:0]   result_tag,
  output logic [1:0]   result_status,
  output logic [37:0]  result_value,

  input  logic         node_wr_valid,
  output logic         node_wr_ready,
  input  logic [10:0]  node_wr_addr,
  input  logic [255:0] node_wr_data,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [5:0]   axi_arid,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [5:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  // The synchronized core reset drives only the copies below, one register per unit, bank and
  // lane, and each unit is reset from its own copy one cycle later.
  logic reset;
  logic ring_reset;

  art_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  art_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  logic ring_core_reset;
  logic intake_reset;
  logic store_reset;
  logic scheduler_reset;
  logic node_write_reset;
  logic fetch_reset;
  logic ret_xbar_reset;
  logic results_reset;

  art_reset_copy u_ring_core_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (ring_core_reset)
  );

  art_reset_copy u_intake_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (intake_reset)
  );

  art_reset_copy u_store_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (store_reset)
  );

  art_reset_copy u_scheduler_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (scheduler_reset)
  );

  art_reset_copy u_node_write_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (node_write_reset)
  );

  art_reset_copy u_fetch_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (fetch_reset)
  );

  art_reset_copy u_ret_xbar_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (ret_xbar_reset)
  );

  art_reset_copy u_results_reset (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .local_reset (results_reset)
  );

  // configuration ring
  pointer_t               config_root;
  region_t                config_region;
  logic [LANES-1:0]       config_lane_enable;
  logic                   config_valid;
  logic [LANES-1:0]       lane_drained;
  logic [COUNT_BITS-1:0]  stale_count;
  logic [COUNT_BITS-1:0]  bus_error_count;
  logic [COUNT_BITS-1:0]  fault_count;

  art_ring #(.LANES(LANES)) u_ring (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .clk                (clk),
    .core_reset         (ring_core_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_ready      (ring_in_ready),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_ready     (ring_out_ready),
    .ring_out_data      (ring_out_data),
    .config_root        (config_root),
    .config_region      (config_region),
    .config_lane_enable (config_lane_enable),
    .config_valid       (config_valid),
    .lane_drained       (lane_drained),
    .stale_count        (stale_count),
    .bus_error_count    (bus_error_count),
    .fault_count        (fault_count)
  );

  // intake
  logic                release_valid;
  logic [CTX_BITS-1:0] release_id;
  logic                intake_valid;
  logic [CTX_BITS-1:0] intake_id;
  context_t            intake_context;
  logic                intake_grant;
  logic                new_valid;
  logic [CTX_BITS-1:0] new_id;
  logic [LANES-1:0]    dispatch_enable;

  art_intake #(.LANES(LANES)) u_intake (
    .clk                (clk),
    .reset              (intake_reset),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_key         (lookup_key),
    .lookup_tag         (lookup_tag),
    .config_root        (config_root),
    .config_region      (config_region),
    .config_valid       (config_valid),
    .config_lane_enable (config_lane_enable),
    .dispatch_enable    (dispatch_enable),
    .release_valid      (release_valid),
    .release_id         (release_id),
    .write_valid        (intake_valid),
    .write_id           (intake_id),
    .write_context      (intake_context),
    .write_grant        (intake_grant),
    .ready_valid        (new_valid),
    .ready_id           (new_id)
  );

  // context store
  logic [LANES-1:0]                writeback_valid;
  logic [LANES-1:0][CTX_BITS-1:0]  writeback_id;
  context_t [LANES-1:0]            writeback_context;
  logic [LANES-1:0]                writeback_ready;
  logic                            written_valid;
  logic [CTX_BITS-1:0]             written_id;
  logic                            schedule_read_valid;
  logic [CTX_BITS-1:0]             schedule_read_id;
  logic                            schedule_read_grant;
  logic                            fetch_read_valid;
  logic [CTX_BITS-1:0]             fetch_read_id;
  logic                            fetch_read_grant;
  context_t                        read_context;

  art_ctx_store #(.LANES(LANES)) u_ctx_store (
    .clk                 (clk),
    .reset               (store_reset),
    .writeback_valid     (writeback_valid),
    .writeback_id        (writeback_id),
    .writeback_context   (writeback_context),
    .writeback_ready     (writeback_ready),
    .written_valid       (written_valid),
    .written_id          (written_id),
    .intake_valid        (intake_valid),
    .intake_id           (intake_id),
    .intake_context      (intake_context),
    .intake_grant        (intake_grant),
    .schedule_read_valid (schedule_read_valid),
    .schedule_read_id    (schedule_read_id),
    .schedule_read_grant (schedule_read_grant),
    .fetch_read_valid    (fetch_read_valid),
    .fetch_read_id       (fetch_read_id),
    .fetch_read_grant    (fetch_read_grant),
    .read_context        (read_context)
  );

  // scheduler
  logic                            return_valid;
  logic [CTX_BITS-1:0]             return_id;
  logic [BUF_BITS-1:0]             return_buffer;
  logic                            return_ready;
  logic                            stage_valid;
  logic [CTX_BITS-1:0]             stage_id;
  context_t                        stage_context;
  logic [BUF_BITS-1:0]             stage_buffer;
  logic [LANES-1:0]                slot_free;
  logic [LANES-1:0]                stage_take;

  art_scheduler #(.LANES(LANES)) u_scheduler (
    .clk           (clk),
    .reset         (scheduler_reset),
    .new_valid     (new_valid),
    .new_id        (new_id),
    .return_valid  (return_valid),
    .return_id     (return_id),
    .return_buffer (return_buffer),
    .return_ready  (return_ready),
    .read_valid    (schedule_read_valid),
    .read_id       (schedule_read_id),
    .read_grant    (schedule_read_grant),
    .read_context  (read_context),
    .lane_enable   (dispatch_enable),
    .stage_valid   (stage_valid),
    .stage_id      (stage_id),
    .stage_context (stage_context),
    .stage_buffer  (stage_buffer),
    .slot_free     (slot_free),
    .stage_take    (stage_take)
  );

  // lanes
  logic [LANES-1:0]                request_valid;
  logic [LANES-1:0][2:0]           request_bank;
  logic [LANES-1:0][ROW_BITS-1:0]  request_row;
  logic [LANES-1:0]                lane_fetch_valid;
  logic [LANES-1:0][BUF_BITS-1:0]  lane_fetch_buffer;
  logic [LANES-1:0]                return_line_valid;
  logic [LANES-1:0]                return_line_error;
  logic [LANES-1:0][255:0]         return_line_data;
  logic [LANES-1:0]                lane_result_valid;
  logic [LANES-1:0][CTX_BITS-1:0]  lane_result_id;
  logic [LANES-1:0][7:0]           lane_result_tag;
  logic [LANES-1:0][1:0]           lane_result_status;
  logic [LANES-1:0][37:0]          lane_result_value;
  logic [LANES-1:0]                lane_result_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_reset;

    art_reset_copy u_reset (
      .clk         (clk),
      .reset       (reset),
      .test_mode   (test_mode),
      .local_reset (lane_reset)
    );

    art_lane u_lane (
      .clk               (clk),
      .reset             (lane_reset),
      .test_mode         (test_mode),
      .lane_enable       (dispatch_enable[l]),
      .drained           (lane_drained[l]),
      .stage_valid       (stage_valid),
      .stage_id          (stage_id),
      .stage_context     (stage_context),
      .stage_buffer      (stage_buffer),
      .slot_free         (slot_free[l]),
      .stage_take        (stage_take[l]),
      .region            (config_region),
      .request_valid     (request_valid[l]),
      .request_bank      (request_bank[l]),
      .request_row       (request_row[l]),
      .fetch_valid       (lane_fetch_valid[l]),
      .fetch_buffer      (lane_fetch_buffer[l]),
      .return_valid      (return_line_valid[l]),
      .return_error      (return_line_error[l]),
      .return_data       (return_line_data[l]),
      .result_valid      (lane_result_valid[l]),
      .result_id         (lane_result_id[l]),
      .result_tag        (lane_result_tag[l]),
      .result_status     (lane_result_status[l]),
      .result_value      (lane_result_value[l]),
      .result_ready      (lane_result_ready[l]),
      .writeback_valid   (writeback_valid[l]),
      .writeback_id      (writeback_id[l]),
      .writeback_context (writeback_context[l]),
      .writeback_ready   (writeback_ready[l])
    );
  end

  // request crossbar
  logic [BANKS-1:0][LANES-1:0]     bank_request_valid;
  logic [LANES-1:0][ROW_BITS-1:0]  bank_request_row;

  art_req_xbar #(.LANES(LANES)) u_req_xbar (
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .request_row   (request_row),
    .bank_valid    (bank_request_valid),
    .bank_row      (bank_request_row)
  );

  // node writes
  logic [BANKS-1:0]                bank_write_valid;
  logic [1:0][ROW_BITS-1:0]        row_write_row;
  logic [1:0][255:0]               row_write_data;

  art_node_write u_node_write (
    .clk           (clk),
    .reset         (node_write_reset),
    .node_wr_valid (node_wr_valid),
    .node_wr_ready (node_wr_ready),
    .node_wr_addr  (node_wr_addr),
    .node_wr_data  (node_wr_data),
    .write_valid   (bank_write_valid),
    .write_row     (row_write_row),
    .write_data    (row_write_data)
  );

  // node store banks: 0 to 3 in the north row, 4 to 7 in the south row
  logic [BANKS-1:0]                bank_out_valid;
  logic [BANKS-1:0][LANES-1:0]     bank_out_lane;
  logic [BANKS-1:0][255:0]         bank_out_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_reset;

    art_reset_copy u_reset (
      .clk         (clk),
      .reset       (reset),
      .test_mode   (test_mode),
      .local_reset (bank_reset)
    );

    art_bank #(.LANES(LANES)) u_bank (
      .clk           (clk),
      .reset         (bank_reset),
      .test_mode     (test_mode),
      .request_valid (bank_request_valid[b]),
      .request_row   (bank_request_row),
      .write_valid   (bank_write_valid[b]),
      .write_row     (row_write_row[b / 4]),
      .write_data    (row_write_data[b / 4]),
      .out_valid     (bank_out_valid[b]),
      .out_lane      (bank_out_lane[b]),
      .out_data      (bank_out_data[b])
    );
  end

  // off-chip fetch
  logic                            fetch_out_valid;
  logic [LANES-1:0]                fetch_out_lane;
  logic                            fetch_out_error;
  logic [255:0]                    fetch_out_data;

  art_fetch #(.LANES(LANES)) u_fetch (
    .clk             (clk),
    .reset           (fetch_reset),
    .test_mode       (test_mode),
    .written_valid   (written_valid),
    .written_id      (written_id),
    .read_valid      (fetch_read_valid),
    .read_id         (fetch_read_id),
    .read_grant      (fetch_read_grant),
    .read_context    (read_context),
    .region          (config_region),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .return_valid    (return_valid),
    .return_id       (return_id),
    .return_buffer   (return_buffer),
    .return_ready    (return_ready),
    .lane_valid      (lane_fetch_valid),
    .lane_buffer     (lane_fetch_buffer),
    .out_valid       (fetch_out_valid),
    .out_lane        (fetch_out_lane),
    .out_error       (fetch_out_error),
    .out_data        (fetch_out_data),
    .stale_count     (stale_count),
    .bus_error_count (bus_error_count)
  );

  // return crossbar
  art_ret_xbar #(.LANES(LANES)) u_ret_xbar (
    .clk          (clk),
    .reset        (ret_xbar_reset),
    .test_mode    (test_mode),
    .bank_valid   (bank_out_valid),
    .bank_lane    (bank_out_lane),
    .bank_data    (bank_out_data),
    .fetch_valid  (fetch_out_valid),
    .fetch_lane   (fetch_out_lane),
    .fetch_error  (fetch_out_error),
    .fetch_data   (fetch_out_data),
    .return_valid (return_line_valid),
    .return_error (return_line_error),
    .return_data  (return_line_data)
  );

  // results
  art_results #(.LANES(LANES)) u_results (
    .clk           (clk),
    .reset         (results_reset),
    .lane_valid    (lane_result_valid),
    .lane_id       (lane_result_id),
    .lane_tag      (lane_result_tag),
    .lane_status   (lane_result_status),
    .lane_value    (lane_result_value),
    .lane_ready    (lane_result_ready),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_tag    (result_tag),
    .result_status (result_status),
    .result_value  (result_value),
    .release_valid (release_valid),
    .release_id    (release_id),
    .fault_count   (fault_count)
  );

endmodule
