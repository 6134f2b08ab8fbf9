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

  typedef struct packed {
    logic [CTX_BITS-1:0] id;
    logic [BUF_BITS-1:0] buffer;
    context_t            contents;
  } staged_t;

  logic             read_done;
  logic             take;
  logic [LANES-1:0] take_mask;

  // returned contexts
  logic [FETCH_ENTRIES-1:0][CTX_BITS-1:0] returned_id;
  logic [FETCH_ENTRIES-1:0][BUF_BITS-1:0] returned_buffer;
  logic [BUF_BITS:0]                      returned_write;
  logic [BUF_BITS:0]                      returned_read;
  logic                                   returned_empty;
  logic                                   returned_full;
  logic                                   returned_push;
  logic                                   returned_pop;
  logic [BUF_BITS:0]                      returned_write_next;
  logic [BUF_BITS:0]                      returned_read_next;

  assign returned_full = returned_write == {!returned_read[BUF_BITS], returned_read[BUF_BITS-1:0]};
  assign return_ready = !returned_full && !reset;
  assign returned_push = return_valid && return_ready;
  assign returned_pop = read_done && !returned_empty;

  assign returned_write_next = returned_write + (BUF_BITS+1)'(returned_push);
  assign returned_read_next = returned_read + (BUF_BITS+1)'(returned_pop);

  // the empty flags are registers, because they select the read address
  always_ff @(posedge clk) begin
    if (reset) begin
      returned_write <= '0;
      returned_read <= '0;
      returned_empty <= 1'b1;
    end else begin
      returned_write <= returned_write_next;
      returned_read <= returned_read_next;
      returned_empty <= returned_write_next == returned_read_next;
    end
  end

  for (genvar e = 0; e < FETCH_ENTRIES; e++) begin : g_returned
    always_ff @(posedge clk) begin
      if (returned_push && returned_write[BUF_BITS-1:0] == BUF_BITS'(e)) begin
        returned_id[e] <= return_id;
        returned_buffer[e] <= return_buffer;
      end
    end
  end

  // new contexts; the queue holds every context at most once, so it never overflows
  logic [CONTEXTS-1:0][CTX_BITS-1:0] new_fifo_id;
  logic [CTX_BITS:0]                 new_fifo_write;
  logic [CTX_BITS:0]                 new_fifo_read;
  logic                              new_fifo_empty;
  logic                              new_bypass;
  logic                              new_push;
  logic                              new_pop;
  logic [CTX_BITS:0]                 new_fifo_write_next;
  logic [CTX_BITS:0]                 new_fifo_read_next;

  assign new_bypass = returned_empty && new_fifo_empty;
  assign new_push = new_valid && !(read_done && new_bypass);
  assign new_pop = read_done && returned_empty && !new_fifo_empty;

  assign new_fifo_write_next = new_fifo_write + (CTX_BITS+1)'(new_push);
  assign new_fifo_read_next = new_fifo_read + (CTX_BITS+1)'(new_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      new_fifo_write <= '0;
      new_fifo_read <= '0;
      new_fifo_empty <= 1'b1;
    end else begin
      new_fifo_write <= new_fifo_write_next;
      new_fifo_read <= new_fifo_read_next;
      new_fifo_empty <= new_fifo_write_next == new_fifo_read_next;
    end
  end

  // the entry is written even when the id bypasses the queue, because only the pointer move is late
  for (genvar e = 0; e < CONTEXTS; e++) begin : g_new
    always_ff @(posedge clk) begin
      if (new_valid && new_fifo_write[CTX_BITS-1:0] == CTX_BITS'(e)) begin
        new_fifo_id[e] <= new_id;
      end
    end
  end

  // store read: returned contexts first
  logic room_now;
  logic room_on_take;
  logic read_candidate;
  logic read_now;
  logic read_on_take;
  logic head_valid;
  logic second_valid;
  logic arrive_valid;

  assign read_candidate = !returned_empty || !new_fifo_empty || new_valid;
  assign room_now = !second_valid && !(head_valid && arrive_valid);
  assign room_on_take = (second_valid && !arrive_valid) || (head_valid && !second_valid && arrive_valid);
  assign read_now = read_candidate && room_now;
  assign read_on_take = read_candidate && room_on_take;

  // slot_free is late, so it enters the read request through one AND-OR only
  assign read_valid = read_now || (read_on_take && |(slot_free & take_mask));
  assign read_done = read_valid && read_grant;

  always_comb begin
    if (!returned_empty) begin
      read_id = returned_id[returned_read[BUF_BITS-1:0]];
    end else if (!new_fifo_empty) begin
      read_id = new_fifo_id[new_fifo_read[CTX_BITS-1:0]];
    end else begin
      read_id = new_id;
    end
  end

  // context arriving from the store
  logic                arrive_fetch;
  logic [CTX_BITS-1:0] arrive_id;
  logic [BUF_BITS-1:0] arrive_buffer;
  staged_t             arriving;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      arrive_fetch <= !returned_empty;
      arrive_id <= read_id;
      arrive_buffer <= returned_empty ? '0 : returned_buffer[returned_read[BUF_BITS-1:0]];
    end
  end

  always_comb begin
    arriving.id = arrive_id;
    arriving.buffer = arrive_buffer;
    arriving.contents = read_context;
    if (arrive_fetch) begin
      arriving.contents.pass = PASS_FETCH;
    end
  end

  // staging queue, head first
  staged_t head;
  staged_t second;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (take) begin
      head_valid <= second_valid || arrive_valid;
      second_valid <= second_valid && arrive_valid;
    end else if (!head_valid) begin
      head_valid <= arrive_valid;
    end else if (!second_valid) begin
      second_valid <= arrive_valid;
    end
  end

  // data enables leave out the late take where a stale copy is harmless
  always_ff @(posedge clk) begin
    if (take || !head_valid) begin
      head <= second_valid ? second : arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && head_valid) begin
      second <= arriving;
    end
  end

  assign stage_valid = head_valid;
  assign stage_id = head.id;
  assign stage_buffer = head.buffer;
  assign stage_context = head.contents;

  // one take per cycle, rotating over the lanes; slot_free is late, so the priority is decoded ahead
  logic [LANES-1:0]            eligible;
  logic [LANES-1:0]            take_first;
  logic [LANES-1:0][LANES-1:0] take_ahead;

  // lane k is ahead of lane l when the scan from the first lane meets k before l
  function automatic logic [LANES-1:0] ahead_of(input int lane, input int other);
    for (int j = 0; j < LANES; j++) begin
      ahead_of[j] = other != lane && (other - j + LANES) % LANES < (lane - j + LANES) % LANES;
    end
  endfunction

  assign take_mask = lane_enable & {LANES{head_valid}};
  assign eligible = slot_free & take_mask;
  assign take = |eligible;

  for (genvar l = 0; l < LANES; l++) begin : g_take
    for (genvar k = 0; k < LANES; k++) begin : g_ahead
      assign take_ahead[l][k] = |(take_first & ahead_of(l, k));
    end
    assign stage_take[l] = eligible[l] && !(|(eligible & take_ahead[l]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_first <= LANES'(1);
    end else if (take) begin
      take_first <= {stage_take[LANES-2:0], stage_take[LANES-1]};
    end
  end

endmodule
