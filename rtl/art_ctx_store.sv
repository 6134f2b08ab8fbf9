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

  // write-back queue, one entry per lane
  logic [LANES-1:0]                entry_valid;
  logic [LANES-1:0][CTX_BITS-1:0]  entry_id;
  context_t [LANES-1:0]            entry_context;
  logic [LANES-1:0]                entry_load;
  logic [LANES-1:0]                drain_grant;
  logic                            drain_any;

  assign writeback_ready = ~entry_valid & {LANES{!reset}};
  assign entry_load = writeback_valid & writeback_ready;
  assign drain_any = |entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= entry_valid & ~drain_grant | entry_load;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_load[l]) begin
        entry_id[l] <= writeback_id[l];
        entry_context[l] <= writeback_context[l];
      end
    end
  end

  // round-robin drain
  logic [LANES-1:0]            drain_first;
  logic [LANES-1:0][LANES-1:0] drain_ahead;

  // entry k is ahead of entry l when the scan from the first entry meets k before l
  function automatic logic [LANES-1:0] ahead_of(input int lane, input int other);
    for (int j = 0; j < LANES; j++) begin
      ahead_of[j] = other != lane && (other - j + LANES) % LANES < (lane - j + LANES) % LANES;
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_drain
    for (genvar k = 0; k < LANES; k++) begin : g_ahead
      assign drain_ahead[l][k] = |(drain_first & ahead_of(l, k));
    end
    assign drain_grant[l] = entry_valid[l] && !(|(entry_valid & drain_ahead[l]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_first <= LANES'(1);
    end else if (drain_any) begin
      drain_first <= {drain_grant[LANES-2:0], drain_grant[LANES-1]};
    end
  end

  // write port: write-backs ahead of the intake
  logic                write_enable;
  logic [CTX_BITS-1:0] write_address;
  context_t            write_word;
  logic [3:0][63:0]    write_line;

  assign intake_grant = intake_valid && !drain_any && !reset;
  assign write_enable = drain_any || intake_valid;

  always_comb begin
    write_address = drain_any ? '0 : intake_id;
    write_word = drain_any ? '0 : intake_context;
    for (int l = 0; l < LANES; l++) begin
      write_address = write_address | (drain_grant[l] ? entry_id[l] : '0);
      write_word = write_word | (drain_grant[l] ? entry_context[l] : '0);
    end
  end

  assign write_line = 256'(write_word);

  // the written pulse comes one cycle after the macro edge, so a read issued then sees the context
  always_ff @(posedge clk) begin
    if (reset) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= drain_any;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_any) begin
      written_id <= write_address;
    end
  end

  // read port: alternate when both ask
  logic                fetch_first;
  logic                read_enable;
  logic [CTX_BITS-1:0] read_address;

  assign fetch_read_grant = fetch_read_valid && (!schedule_read_valid || fetch_first);
  assign schedule_read_grant = schedule_read_valid && (!fetch_read_valid || !fetch_first);
  assign read_enable = fetch_read_valid || schedule_read_valid;
  assign read_address = fetch_read_grant ? fetch_read_id : schedule_read_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_first <= 1'b0;
    end else if (fetch_read_valid && schedule_read_valid) begin
      fetch_first <= !fetch_first;
    end
  end

  // context macros
  logic [3:0][63:0] read_word;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    art_sram_ctx u_sram (
      .clk           (clk),
      .read          (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[m]),
      .write         (write_enable),
      .write_address (write_address),
      .write_data    (write_line[m])
    );
  end

  assign read_context = context_t'(read_word);

endmodule
