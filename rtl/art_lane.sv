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

  localparam int SLOTS = 10;
  localparam int SLOT_REQUEST = 0;
  localparam int SLOT_NEXT = 9;

  localparam logic [2:0] ACTION_HOLD = 3'd0;
  localparam logic [2:0] ACTION_RESULT = 3'd1;
  localparam logic [2:0] ACTION_FOLLOW = 3'd2;
  localparam logic [2:0] ACTION_NEXT = 3'd3;
  localparam logic [2:0] ACTION_MATCH4 = 3'd4;
  localparam logic [2:0] ACTION_MATCH16 = 3'd5;

  typedef struct packed {
    logic [CTX_BITS-1:0] id;
    logic [BUF_BITS-1:0] buffer;
    context_t            lookup;
  } slot_t;

  // region facts of base+1 (header) or base+9 (index), split at line bit 6
  typedef struct packed {
    logic [6:0] low_sum;
    logic [1:0] onchip;
    logic [1:0] above_low;
    logic [1:0] equal_low;
    logic [1:0] below_high;
    logic [1:0] equal_high;
  } base_check_t;

  typedef struct packed {
    logic [1:0]           region;
    logic [LINE_BITS-1:0] line;
  } place_t;

  typedef struct packed {
    logic [2:0]         action;
    logic [1:0]         status;
    logic [37:0]        value;
    logic [7:0]         key_byte;
    logic [4:0]         depth;
    logic [1:0]         phase;
    logic [7:0]         select;
    logic [4:0]         offset;
    logic [3:0]         mask4;
    logic [15:0]        mask16;
    logic [31:0]        keys4;
    logic [127:0]       upper;
    logic [3:0][1:0]    regions4;
    pointer_t           pointer;
    logic [1:0]         pointer_region;
  } decode_t;

  typedef struct packed {
    logic [2:0]  action;
    logic [1:0]  status;
    logic [37:0] value;
    pointer_t    target;
    logic [1:0]  region;
    logic [4:0]  depth;
    logic [1:0]  phase;
    logic [7:0]  select;
  } move_t;

  // line address base+k for a late offset, from the prepared facts
  function automatic place_t offset_place(
    input base_check_t          check,
    input logic [LINE_BITS-7:0] upper,
    input logic [LINE_BITS-7:0] upper_next,
    input logic [4:0]           offset,
    input logic [5:0]           low_bound,
    input logic [5:0]           high_bound
  );
    logic [6:0] sum;
    logic       carry;
    logic [5:0] low;
    logic       onchip;
    logic       above;
    logic       below;
    place_t     place;
    sum = check.low_sum + {2'b00, offset};
    carry = sum[6];
    low = sum[5:0];
    onchip = carry ? check.onchip[1] : check.onchip[0];
    above = carry ? check.above_low[1] | (check.equal_low[1] & (low >= low_bound)) : check.above_low[0] | (check.equal_low[0] & (low >= low_bound));
    below = carry ? check.below_high[1] | (check.equal_high[1] & (low <= high_bound)) : check.below_high[0] | (check.equal_high[0] & (low <= high_bound));
    place.line = {carry ? upper_next : upper, low};
    if (onchip)
      place.region = REGION_ONCHIP;
    else if (above && below)
      place.region = REGION_OFFCHIP;
    else
      place.region = REGION_NONE;
    return place;
  endfunction

  // lane clock gate
  logic [SLOTS-1:0] slot_valid;
  logic             gate_enable;
  logic             gated_clk;

  assign gate_enable = reset | (|slot_valid) | (stage_valid & lane_enable);

  art_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  assign drained = !lane_enable && !(|slot_valid);

  // local copy of the region bounds
  region_t bounds;

  always_ff @(posedge gated_clk) begin
    bounds <= region;
  end

  // slot registers
  slot_t       request_slot;
  slot_t [5:1] wait_slot;
  slot_t       operand_slot;
  slot_t       decode_slot;
  slot_t       match_slot;
  slot_t       next_slot;
  base_check_t base_check;
  base_check_t operand_check;
  base_check_t decode_check;
  logic        operand_line_valid;
  logic        operand_line_error;
  logic [255:0] operand_line;
  decode_t     decode;
  decode_t     decode_next;
  move_t       move;
  move_t       move_next;
  context_t    next_lookup;
  logic        request_load;
  slot_t       request_next;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_valid <= '0;
      operand_line_valid <= 1'b0;
    end else begin
      slot_valid <= {slot_valid[SLOTS-2:0], request_load};
      operand_line_valid <= return_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    request_slot <= request_next;
    wait_slot[1] <= request_slot;
    wait_slot[2] <= wait_slot[1];
    wait_slot[3] <= wait_slot[2];
    wait_slot[4] <= wait_slot[3];
    wait_slot[5] <= wait_slot[4];
    operand_slot <= wait_slot[5];
    operand_check <= base_check;
    operand_line_error <= return_error;
    operand_line <= return_data;
    decode_slot <= operand_slot;
    decode_check <= operand_check;
    decode <= decode_next;
    match_slot <= decode_slot;
    move <= move_next;
    next_slot.id <= match_slot.id;
    next_slot.buffer <= match_slot.buffer;
    next_slot.lookup <= next_lookup;
  end

  // requests from the REQ slot

  assign request_valid = slot_valid[SLOT_REQUEST] && request_slot.lookup.pass == PASS_READ;
  assign request_bank = request_valid ? request_slot.lookup.line[2:0] : 3'd0;
  assign request_row = request_valid ? request_slot.lookup.line[ONCHIP_BITS-1:3] : '0;
  assign fetch_valid = slot_valid[SLOT_REQUEST] && request_slot.lookup.pass == PASS_FETCH;
  assign fetch_buffer = fetch_valid ? request_slot.buffer : '0;

  // prepare base region facts in the last two waiting slots
  logic [LINE_BITS-7:0] prepare_upper;
  logic [LINE_BITS-7:0] prepare_upper_next;
  logic [LINE_BITS-7:0] bound_low;
  logic [LINE_BITS-7:0] bound_high;

  always_ff @(posedge gated_clk) begin
    prepare_upper_next <= wait_slot[4].lookup.node.line[LINE_BITS-1:6] + 1'b1;
  end

  assign prepare_upper = wait_slot[5].lookup.node.line[LINE_BITS-1:6];
  assign bound_low = bounds.offchip_low[LINE_BITS-1:6];
  assign bound_high = bounds.offchip_high[LINE_BITS-1:6];
  assign base_check.low_sum = {1'b0, wait_slot[5].lookup.node.line[5:0]} + ((wait_slot[5].lookup.phase == PHASE_INDEX) ? 7'd9 : 7'd1);
  assign base_check.onchip[0] = prepare_upper[LINE_BITS-7:5] == bounds.onchip_base;
  assign base_check.onchip[1] = prepare_upper_next[LINE_BITS-7:5] == bounds.onchip_base;
  assign base_check.above_low[0] = prepare_upper > bound_low;
  assign base_check.above_low[1] = prepare_upper_next > bound_low;
  assign base_check.equal_low[0] = prepare_upper == bound_low;
  assign base_check.equal_low[1] = prepare_upper_next == bound_low;
  assign base_check.below_high[0] = prepare_upper < bound_high;
  assign base_check.below_high[1] = prepare_upper_next < bound_high;
  assign base_check.equal_high[0] = prepare_upper == bound_high;
  assign base_check.equal_high[1] = prepare_upper_next == bound_high;

  // operand fields
  logic [7:0]      line_bytes [32];
  logic [31:0]     line_words [8];
  logic [7:0]      window_bytes [16];
  logic [127:0]    window;
  logic [7:0]      prefix_length;
  logic [7:0]      child_count;

  assign prefix_length = operand_line[7:0];
  assign child_count = operand_line[15:8];
  assign window = operand_slot.lookup.key << {operand_slot.lookup.depth, 3'b000};

  for (genvar i = 0; i < 32; i++) begin : g_line_byte
    assign line_bytes[i] = operand_line[8*i +: 8];
  end

  for (genvar i = 0; i < 8; i++) begin : g_line_word
    assign line_words[i] = operand_line[32*i +: 32];
  end

  for (genvar i = 0; i < 16; i++) begin : g_window_byte
    assign window_bytes[i] = window[127-8*i -: 8];
  end

  // prefix and depth checks
  logic [7:0] prefix_differs;
  logic       prefix_miss;
  logic [8:0] depth_sum;
  logic       too_deep;
  logic [7:0] branch_byte;
  logic [4:0] header_depth;

  for (genvar j = 0; j < 8; j++) begin : g_prefix
    assign prefix_differs[j] = (prefix_length > 8'(j)) && (line_bytes[2+j] != window_bytes[j]);
  end

  assign prefix_miss = |prefix_differs;
  assign depth_sum = {4'b0000, operand_slot.lookup.depth} + {1'b0, prefix_length};
  assign too_deep = depth_sum > 9'd15;
  assign branch_byte = window_bytes[prefix_length[3:0]];
  assign header_depth = operand_slot.lookup.depth + 5'd1 + {1'b0, prefix_length[3:0]};

  // leaf compare
  logic [15:0] leaf_equal;
  logic        leaf_hit;

  for (genvar i = 0; i < 16; i++) begin : g_leaf
    assign leaf_equal[i] = line_bytes[i] == key_byte(operand_slot.lookup.key, 4'(i));
  end

  assign leaf_hit = &leaf_equal;

  // node48 index byte
  logic [7:0] index_byte;
  logic [7:0] index_slot;
  logic       index_empty;
  logic       index_invalid;

  assign index_byte = line_bytes[operand_slot.lookup.select[4:0]];
  assign index_slot = index_byte - 8'd1;
  assign index_empty = index_byte == 8'd0;
  assign index_invalid = index_byte > 8'd48;

  // child pointers and their regions
  pointer_t        pointer_word;
  logic [3:0][1:0] regions4;

  assign pointer_word = line_words[operand_slot.lookup.select[2:0]];

  for (genvar j = 0; j < 4; j++) begin : g_node4_region
    assign regions4[j] = region_of(line_words[4+j][LINE_BITS-1:0], bounds);
  end

  // decode
  logic        has_line;
  logic        kind_inner;
  logic        kind_pointer;
  logic [15:0] count_mask;

  assign has_line = operand_line_valid && (operand_slot.lookup.pass == PASS_READ || operand_slot.lookup.pass == PASS_FETCH);
  assign kind_inner = operand_slot.lookup.node.kind >= KIND_NODE4 && operand_slot.lookup.node.kind <= KIND_NODE256;
  assign kind_pointer = operand_slot.lookup.node.kind >= KIND_NODE16 && operand_slot.lookup.node.kind <= KIND_NODE256;

  for (genvar j = 0; j < 16; j++) begin : g_count
    assign count_mask[j] = child_count > 8'(j);
  end

  always_comb begin
    decode_next.action = ACTION_RESULT;
    decode_next.status = STATUS_FAULT;
    decode_next.value = {9'd0, operand_slot.lookup.line};
    decode_next.key_byte = branch_byte;
    decode_next.depth = header_depth;
    decode_next.phase = PHASE_POINTER;
    decode_next.select = branch_byte;
    decode_next.offset = branch_byte[7:3];
    decode_next.mask4 = count_mask[3:0];
    decode_next.mask16 = count_mask;
    decode_next.keys4 = operand_line[111:80];
    decode_next.upper = operand_line[255:128];
    decode_next.regions4 = regions4;
    decode_next.pointer = pointer_word;
    decode_next.pointer_region = region_of(pointer_word.line, bounds);

    if (!has_line) begin
      decode_next.action = ACTION_HOLD;
    end else if (operand_line_error) begin
      decode_next.status = STATUS_BUS_ERROR;
    end else if (operand_slot.lookup.node.kind == KIND_LEAF && operand_slot.lookup.phase == PHASE_HEADER) begin
      decode_next.status = leaf_hit ? STATUS_HIT : STATUS_MISS;
      decode_next.value = operand_line[165:128];
    end else if (kind_inner && operand_slot.lookup.phase == PHASE_HEADER) begin
      if (too_deep) begin
        decode_next.status = STATUS_FAULT;
      end else if (prefix_miss) begin
        decode_next.status = STATUS_MISS;
      end else if (operand_slot.lookup.node.kind == KIND_NODE4) begin
        decode_next.action = ACTION_MATCH4;
      end else if (operand_slot.lookup.node.kind == KIND_NODE16) begin
        decode_next.action = ACTION_MATCH16;
      end else if (operand_slot.lookup.node.kind == KIND_NODE48) begin
        decode_next.action = ACTION_NEXT;
        decode_next.phase = PHASE_INDEX;
        decode_next.offset = {2'b00, branch_byte[7:5]};
      end else begin
        decode_next.action = ACTION_NEXT;
      end
    end else if (operand_slot.lookup.node.kind == KIND_NODE48 && operand_slot.lookup.phase == PHASE_INDEX) begin
      decode_next.depth = operand_slot.lookup.depth;
      decode_next.select = index_slot;
      decode_next.offset = {2'b00, index_slot[5:3]};
      if (index_empty) begin
        decode_next.status = STATUS_MISS;
      end else if (!index_invalid) begin
        decode_next.action = ACTION_NEXT;
      end
    end else if (kind_pointer && operand_slot.lookup.phase == PHASE_POINTER) begin
      decode_next.action = ACTION_FOLLOW;
      decode_next.depth = operand_slot.lookup.depth;
    end
  end

  // key-byte match and first-match select
  logic [3:0]      match4;
  logic [3:0]      first4;
  logic [15:0]     match16;
  logic [15:0]     first16;
  logic [3:0]      slot16;
  pointer_t        pointer4;
  logic [1:0]      region4;
  place_t          place_offset;
  place_t          place_low;
  place_t          place_high;
  place_t          place16;
  logic            upper_half;
  logic [LINE_BITS-7:0] decode_upper;
  logic [LINE_BITS-7:0] decode_upper_next;


  for (genvar j = 0; j < 4; j++) begin : g_match4
    assign match4[j] = decode.mask4[j] && decode.keys4[8*j +: 8] == decode.key_byte;
    assign first4[j] = match4[j] && !(|(match4 & ((4'd1 << j) - 4'd1)));
  end

  for (genvar j = 0; j < 16; j++) begin : g_match16
    assign match16[j] = decode.mask16[j] && decode.upper[8*j +: 8] == decode.key_byte;
    assign first16[j] = match16[j] && !(|(match16 & ((16'd1 << j) - 16'd1)));
  end

  // the first match lies in slots 8 to 15 exactly when slots 0 to 7 have none
  assign upper_half = !(|match16[7:0]);

  for (genvar k = 0; k < 4; k++) begin : g_slot16
    logic [15:0] has_bit;
    for (genvar j = 0; j < 16; j++) begin : g_term
      assign has_bit[j] = ((j >> k) & 1) == 1 && first16[j];
    end
    assign slot16[k] = |has_bit;
  end

  logic [3:0][31:0] pointer4_terms;
  logic [3:0][1:0]  region4_terms;

  for (genvar j = 0; j < 4; j++) begin : g_select4
    assign pointer4_terms[j] = first4[j] ? decode.upper[32*j +: 32] : 32'd0;
    assign region4_terms[j] = first4[j] ? decode.regions4[j] : 2'd0;
  end

  assign pointer4 = pointer4_terms[0] | pointer4_terms[1] | pointer4_terms[2] | pointer4_terms[3];
  assign region4 = region4_terms[0] | region4_terms[1] | region4_terms[2] | region4_terms[3];

  assign decode_upper = decode_slot.lookup.node.line[LINE_BITS-1:6];
  assign decode_upper_next = decode_upper + 1'b1;
  assign place_offset = offset_place(decode_check, decode_upper, decode_upper_next, decode.offset, bounds.offchip_low[5:0], bounds.offchip_high[5:0]);
  assign place_low = offset_place(decode_check, decode_upper, decode_upper_next, 5'd0, bounds.offchip_low[5:0], bounds.offchip_high[5:0]);
  assign place_high = offset_place(decode_check, decode_upper, decode_upper_next, 5'd1, bounds.offchip_low[5:0], bounds.offchip_high[5:0]);
  assign place16 = upper_half ? place_high : place_low;

  always_comb begin
    move_next.action = decode.action;
    move_next.status = decode.status;
    move_next.value = decode.value;
    move_next.target = decode.pointer;
    move_next.region = decode.pointer_region;
    move_next.depth = decode.depth;
    move_next.phase = PHASE_HEADER;
    move_next.select = 8'd0;

    case (decode.action)
      ACTION_MATCH4: begin
        move_next.action = (|match4) ? ACTION_FOLLOW : ACTION_RESULT;
        move_next.status = STATUS_MISS;
        move_next.target = pointer4;
        move_next.region = region4;
      end
      ACTION_MATCH16: begin
        move_next.action = (|match16) ? ACTION_NEXT : ACTION_RESULT;
        move_next.status = STATUS_MISS;
        move_next.target = {decode_slot.lookup.node.kind, place16.line};
        move_next.region = place16.region;
        move_next.phase = PHASE_POINTER;
        move_next.select = {4'd0, slot16};
      end
      ACTION_NEXT: begin
        move_next.target = {decode_slot.lookup.node.kind, place_offset.line};
        move_next.region = place_offset.region;
        move_next.phase = decode.phase;
        move_next.select = decode.select;
      end
      default: begin
      end
    endcase
  end

  // outcome of the turn
  context_t match_lookup;
  logic     target_empty;
  logic     target_invalid;

  assign match_lookup = match_slot.lookup;
  assign target_empty = move.target.kind == KIND_EMPTY;
  assign target_invalid = move.target.kind[2:1] == 2'b11;

  always_comb begin
    next_lookup = match_lookup;
    next_lookup.spare = '0;

    if (move.action == ACTION_RESULT) begin
      next_lookup.pass = PASS_RESULT;
      next_lookup.status = move.status;
      next_lookup.key[37:0] = (move.status == STATUS_MISS) ? 38'd0 : move.value;
    end else if (move.action == ACTION_FOLLOW || move.action == ACTION_NEXT) begin
      if (target_empty) begin
        next_lookup.pass = PASS_RESULT;
        next_lookup.status = STATUS_MISS;
        next_lookup.key[37:0] = 38'd0;
      end else if (target_invalid || move.region == REGION_NONE) begin
        next_lookup.pass = PASS_RESULT;
        next_lookup.status = STATUS_FAULT;
        next_lookup.key[37:0] = {9'd0, move.target.line};
      end else begin
        next_lookup.pass = (move.region == REGION_ONCHIP) ? PASS_READ : PASS_OFFCHIP;
        next_lookup.status = STATUS_HIT;
        next_lookup.line = move.target.line;
        next_lookup.depth = move.depth;
        next_lookup.phase = move.phase;
        next_lookup.select = move.select;
        if (move.action == ACTION_FOLLOW)
          next_lookup.node = move.target;
      end
    end
  end

  // results, write-backs and the REQ slot
  context_t next_held;
  logic     next_result;
  logic     next_offchip;
  logic     leaves;

  assign next_held = next_slot.lookup;
  assign next_result = slot_valid[SLOT_NEXT] && next_held.pass == PASS_RESULT;
  assign next_offchip = slot_valid[SLOT_NEXT] && next_held.pass == PASS_OFFCHIP;
  assign leaves = (next_result && result_ready) || (next_offchip && writeback_ready);
  assign slot_free = !slot_valid[SLOT_NEXT] || leaves;

  assign result_valid = next_result && result_ready;
  assign result_id = next_result ? next_slot.id : '0;
  assign result_tag = next_result ? next_held.tag : 8'd0;
  assign result_status = next_result ? next_held.status : 2'd0;
  assign result_value = next_result ? next_held.key[37:0] : 38'd0;

  always_comb begin
    writeback_context = '0;
    if (next_offchip) begin
      writeback_context = next_held;
      writeback_context.pass = PASS_FETCH;
      writeback_context.spare = '0;
    end
  end

  assign writeback_valid = next_offchip && writeback_ready;
  assign writeback_id = next_offchip ? next_slot.id : '0;

  assign request_load = stage_take || (slot_valid[SLOT_NEXT] && !leaves);

  always_comb begin
    request_next = next_slot;
    if (stage_take) begin
      request_next.id = stage_id;
      request_next.buffer = stage_buffer;
      request_next.lookup = stage_context;
    end
  end

endmodule
