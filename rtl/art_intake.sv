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
  output logic [LANES-1:0]    dispatch_enable,
  input  logic                release_valid,
  input  logic [CTX_BITS-1:0] release_id,
  output logic                write_valid,
  output logic [CTX_BITS-1:0] write_id,
  output context_t            write_context,
  input  logic                write_grant,
  output logic                ready_valid,
  output logic [CTX_BITS-1:0] ready_id
);

  typedef struct packed {
    logic [CTX_BITS-1:0] id;
    logic [1:0]          pass;
    logic [1:0]          status;
    pointer_t            node;
    logic [7:0]          tag;
    logic [127:0]        key;
  } lookup_t;

  // root pointer outcome
  logic [1:0]  root_region;
  logic [1:0]  root_pass;
  logic [1:0]  root_status;
  logic [37:0] root_value;

  assign root_region = region_of(config_root.line, config_region);

  always_comb begin
    root_pass = PASS_RESULT;
    root_status = STATUS_FAULT;
    root_value = {9'b0, config_root.line};
    if (config_root.kind == KIND_EMPTY) begin
      root_status = STATUS_MISS;
      root_value = '0;
    end else if (config_root.kind <= KIND_NODE256 && root_region == REGION_ONCHIP) begin
      root_pass = PASS_READ;
      root_status = STATUS_HIT;
    end else if (config_root.kind <= KIND_NODE256 && root_region == REGION_OFFCHIP) begin
      root_pass = PASS_OFFCHIP;
      root_status = STATUS_HIT;
    end
  end

  // lowest free context and whether a second one is free, as a tree with node n over nodes 2n and 2n+1
  logic [CONTEXTS-1:0]                   free;
  logic [2*CONTEXTS-1:1]                 tree_any;
  logic [2*CONTEXTS-1:1]                 tree_many;
  logic [2*CONTEXTS-1:1][CTX_BITS-1:0]   tree_index;
  logic                                  free_one;
  logic                                  free_two;
  logic [CTX_BITS-1:0]                   free_id;

  for (genvar i = 0; i < CONTEXTS; i++) begin : g_leaf
    assign tree_any[CONTEXTS+i] = free[i];
    assign tree_many[CONTEXTS+i] = 1'b0;
    assign tree_index[CONTEXTS+i] = CTX_BITS'(i);
  end

  for (genvar n = 1; n < CONTEXTS; n++) begin : g_node
    assign tree_any[n] = tree_any[2*n] | tree_any[2*n+1];
    assign tree_many[n] = tree_many[2*n] | tree_many[2*n+1] | (tree_any[2*n] & tree_any[2*n+1]);
    assign tree_index[n] = tree_any[2*n] ? tree_index[2*n] : tree_index[2*n+1];
  end

  assign free_one = tree_any[1];
  assign free_two = tree_many[1];
  assign free_id = tree_index[1];

  // handshakes
  logic    ready_q;
  logic    accept;
  logic    pop;
  lookup_t arriving;
  lookup_t head;
  lookup_t skid;
  logic    head_valid;
  logic    skid_valid;
  logic    skid_valid_next;

  // lookup_ready falls in the cycle in which the last lane enable is cleared
  assign lookup_ready = ready_q && |config_lane_enable && !reset;
  assign accept = lookup_valid && lookup_ready;
  assign pop = head_valid && write_grant;

  // new lookup with its root outcome
  always_comb begin
    arriving.id = free_id;
    arriving.pass = root_pass;
    arriving.status = root_status;
    arriving.node = config_root;
    arriving.tag = lookup_tag;
    arriving.key = lookup_key;
    if (root_pass == PASS_RESULT) begin
      arriving.key[37:0] = root_value;
    end
  end

  // write request register and skid register; data is loaded freely and qualified by the valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (pop && skid_valid) begin
      head_valid <= 1'b1;
    end else if (accept && (!head_valid || pop)) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      head <= skid_valid ? skid : arriving;
    end
  end

  assign skid_valid_next = (accept && head_valid || skid_valid) && !pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= arriving;
    end
  end

  // free contexts
  logic [CONTEXTS-1:0] taken;
  logic [CONTEXTS-1:0] released;

  assign taken = accept ? CONTEXTS'(1) << free_id : '0;
  assign released = release_valid ? CONTEXTS'(1) << release_id : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
    end else begin
      free <= free & ~taken | released;
    end
  end

  // lookup ready
  logic free_next;

  assign free_next = release_valid || (accept ? free_two : free_one);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= config_valid && |config_lane_enable && !skid_valid_next && free_next;
    end
  end

  // lane enables for dispatch
  // When every enable is cleared while lookups are in flight, the lane that was enabled last (the
  // lowest, if several were cleared together) keeps taking dispatches until every context is free
  // again, so that accepted lookups finish and returned lines leave the fetch buffer.
  logic [LANES-1:0] last_enabled;
  logic [LANES-1:0] lowest_enabled;
  logic             in_flight;

  always_comb begin
    lowest_enabled = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (config_lane_enable[l]) begin
        lowest_enabled = LANES'(1) << l;
      end
    end
  end

  assign in_flight = !(&free);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_enabled <= LANES'(1);
      dispatch_enable <= '1;
    end else begin
      if (|config_lane_enable) begin
        last_enabled <= lowest_enabled;
      end
      dispatch_enable <= (|config_lane_enable) ? config_lane_enable : last_enabled & {LANES{in_flight}};
    end
  end

  // context write
  always_comb begin
    write_context = '0;
    write_context.key = head.key;
    write_context.tag = head.tag;
    write_context.node = head.node;
    write_context.line = head.node.line;
    write_context.depth = '0;
    write_context.phase = PHASE_HEADER;
    write_context.status = head.status;
    write_context.pass = head.pass;
    if (head.pass == PASS_READ) begin
    end
  end

  assign write_valid = head_valid;
  assign write_id = head.id;

  // ready queue push, one cycle after the write
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_valid <= 1'b0;
    end else begin
      ready_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      ready_id <= head.id;
    end
  end

endmodule
