module art_results
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES-1:0][CTX_BITS-1:0] lane_id,
  input  logic [LANES-1:0][7:0]          lane_tag,
  input  logic [LANES-1:0][1:0]          lane_status,
  input  logic [LANES-1:0][37:0]         lane_value,
  output logic [LANES-1:0]               lane_ready,
  output logic                           result_valid,
  input  logic                           result_ready,
  output logic [7:0]                     result_tag,
  output logic [1:0]                     result_status,
  output logic [37:0]                    result_value,
  output logic                           release_valid,
  output logic [CTX_BITS-1:0]            release_id,
  output logic [COUNT_BITS-1:0]          fault_count
);

  typedef struct packed {
    logic [CTX_BITS-1:0] id;
    logic [7:0]          tag;
    logic [1:0]          status;
    logic [37:0]         value;
  } result_t;

  // two-entry queue per lane, head first
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] second_valid;
  result_t [LANES-1:0] head;
  result_t [LANES-1:0] second;
  result_t [LANES-1:0] arriving;
  logic [LANES-1:0] push;
  logic [LANES-1:0] pop;

  assign lane_ready = ~second_valid & {LANES{!reset}};
  assign push = lane_valid & lane_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_queue
    assign arriving[l] = {lane_id[l], lane_tag[l], lane_status[l], lane_value[l]};

    always_ff @(posedge clk) begin
      if (reset) begin
        head_valid[l] <= 1'b0;
        second_valid[l] <= 1'b0;
      end else if (pop[l]) begin
        head_valid[l] <= second_valid[l] || push[l];
        second_valid[l] <= second_valid[l] && push[l];
      end else if (!head_valid[l]) begin
        head_valid[l] <= push[l];
      end else if (!second_valid[l]) begin
        second_valid[l] <= push[l];
      end
    end

    always_ff @(posedge clk) begin
      if (pop[l] || !head_valid[l]) begin
        head[l] <= second_valid[l] ? second[l] : arriving[l];
      end
    end

    always_ff @(posedge clk) begin
      if (push[l] && head_valid[l]) begin
        second[l] <= arriving[l];
      end
    end
  end

  // round-robin merge
  logic [LANES-1:0]            merge_first;
  logic [LANES-1:0][LANES-1:0] merge_ahead;
  logic [LANES-1:0]            merge_grant;
  logic                        merge_any;
  logic                        merge_take;
  result_t                     merged;

  // lane k is ahead of lane l when the scan from the first lane meets k before l
  function automatic logic [LANES-1:0] ahead_of(input int lane, input int other);
    for (int j = 0; j < LANES; j++) begin
      ahead_of[j] = other != lane && (other - j + LANES) % LANES < (lane - j + LANES) % LANES;
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_merge
    for (genvar k = 0; k < LANES; k++) begin : g_ahead
      assign merge_ahead[l][k] = |(merge_first & ahead_of(l, k));
    end
    assign merge_grant[l] = head_valid[l] && !(|(head_valid & merge_ahead[l]));
  end

  always_comb begin
    merged = '0;
    for (int l = 0; l < LANES; l++) begin
      merged = merged | (merge_grant[l] ? head[l] : '0);
    end
  end

  assign merge_any = |head_valid;
  assign pop = merge_grant & {LANES{merge_take}};

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_first <= LANES'(1);
    end else if (merge_take) begin
      merge_first <= {merge_grant[LANES-2:0], merge_grant[LANES-1]};
    end
  end

  // result register with a spare behind it, so that result_ready only reaches the result register
  logic    output_valid;
  result_t output_result;
  logic    spare_valid;
  result_t spare;
  logic    output_load;
  logic    taken;

  assign result_valid = output_valid && !reset;
  assign taken = result_valid && result_ready;
  assign merge_take = merge_any && !spare_valid;
  assign output_load = !output_valid || result_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= spare_valid || merge_take;
      end
      spare_valid <= output_valid && !result_ready && (spare_valid || merge_take);
    end
  end

  // the data is reset too, so that the port never shows an unknown value
  always_ff @(posedge clk) begin
    if (reset) begin
      output_result <= '0;
    end else if (output_load) begin
      output_result <= spare_valid ? spare : merged;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_take && output_valid) begin
      spare <= merged;
    end
  end

  assign result_tag = output_result.tag;
  assign result_status = output_result.status;
  assign result_value = output_result.value;

  // context release and fault count, one cycle after the handshake
  logic release_fault;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_fault <= 1'b0;
    end else begin
      release_valid <= taken;
      release_fault <= taken && output_result.status == STATUS_FAULT;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      release_id <= output_result.id;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_count <= '0;
    end else if (release_fault && fault_count != '1) begin
      fault_count <= fault_count + 1'b1;
    end
  end

endmodule
