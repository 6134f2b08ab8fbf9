module art_tb;
  import art_pkg::*;

  // idle-engine cycle counts of the specification: handshake to REQ, OPD to NXT, NXT to result_valid
  localparam int INTAKE_CYCLES = 4;
  localparam int DECODE_CYCLES = 3;
  localparam int RESULT_CYCLES = 2;

  // reset lengths and synchronizer depth of the specification
  localparam int CORE_RESET_MIN = 64;
  localparam int RING_RESET_MIN = 8;
  localparam int SYNC_DEPTH = 2;
  localparam int COPY_RING_CYCLES = 16;

  // ring register addresses
  localparam logic [5:0] REG_ROOT = 6'h00;
  localparam logic [5:0] REG_ONCHIP_BASE = 6'h01;
  localparam logic [5:0] REG_OFFCHIP_LOW = 6'h02;
  localparam logic [5:0] REG_OFFCHIP_HIGH = 6'h03;
  localparam logic [5:0] REG_AXI_HIGH = 6'h04;
  localparam logic [5:0] REG_LANE_ENABLE = 6'h05;
  localparam logic [5:0] REG_LANE_DRAINED = 6'h10;
  localparam logic [5:0] REG_STALE_COUNT = 6'h11;
  localparam logic [5:0] REG_BUS_ERROR_COUNT = 6'h12;
  localparam logic [5:0] REG_FAULT_COUNT = 6'h13;
  localparam logic [5:0] REG_STATUS = 6'h14;

  localparam int ONCHIP_LINES = 2048;
  localparam int WINDOW_LINES = 4096;
  localparam int PROGRESS_LIMIT = 6000;
  localparam int TREE_OFFCHIP_MIN = 8;

  typedef struct packed {
    logic [1:0] status;
    logic [37:0] value;
  } outcome_t;

  typedef struct packed {
    logic forced;
    logic [7:0] tag;
    logic [127:0] key;
  } lookup_t;

  typedef struct packed {
    logic visible;
    logic [10:0] addr;
    logic [255:0] data;
  } write_t;

  typedef struct packed {
    logic [5:0] id;
    logic [28:0] line;
    logic [63:0] due;
  } axi_read_t;

  typedef struct packed {
    logic valid;
    logic read;
    logic [1:0] index;
    logic [7:0] data;
  } ring_byte_t;

  // a pointer slot still to be filled while a tree is built
  typedef struct packed {
    logic root;
    logic [28:0] line;
    logic [2:0] word;
    logic [4:0] depth;
    logic [127:0] key;
  } todo_t;

  // clocks
  real period_ns = 1.111;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the ring clock is asynchronous, so it starts at an odd phase
  initial begin
    #3.317;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         lookup_valid = 1'b0;
  logic         lookup_ready;
  logic [127:0] lookup_key = '0;
  logic [7:0]   lookup_tag = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [7:0]   result_tag;
  logic [1:0]   result_status;
  logic [37:0]  result_value;
  logic         node_wr_valid = 1'b0;
  logic         node_wr_ready;
  logic [10:0]  node_wr_addr = '0;
  logic [255:0] node_wr_data = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic [5:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [7:0]   ring_out_data;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  art_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_key     (lookup_key),
    .lookup_tag     (lookup_tag),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_tag     (result_tag),
    .result_status  (result_status),
    .result_value   (result_value),
    .node_wr_valid  (node_wr_valid),
    .node_wr_ready  (node_wr_ready),
    .node_wr_addr   (node_wr_addr),
    .node_wr_data   (node_wr_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int lanes = 0;
  logic [7:0] all_lanes = '0;
  logic [63:0] cycle = '0;
  logic checks_on = 1'b0;

  // tree images and the configuration that the core holds
  logic [255:0] onchip_image [ONCHIP_LINES];
  logic [255:0] onchip_build [ONCHIP_LINES];
  logic [255:0] offchip_image [WINDOW_LINES];
  logic [1:0]   offchip_error [WINDOW_LINES];
  logic [31:0]  cfg_root = '0;
  region_t      cfg_region = '{onchip_base: 18'd0, offchip_low: 29'h800, offchip_high: 29'h1FFF_FFFF, axi_high: 6'd0};
  logic [7:0]   cfg_lane_enable = '0;

  // a second configuration that lookups may also see while a transfer is in doubt
  logic         alt_valid = 1'b0;
  logic [31:0]  alt_root = '0;

  // core reset as the core's synchronizer sees it, or as the pin gives it in test mode
  logic core_sync_first = 1'b0;
  logic core_sync_second = 1'b0;
  logic core_reset_last = 1'b1;
  wire  core_reset_now = test_mode ? !rst_n : !core_sync_second;

  // outstanding lookups by tag
  logic [255:0] tag_busy = '0;
  logic [127:0] tag_key [256];
  logic [63:0]  tag_cycle [256];
  int           tag_order [256];
  outcome_t     allowed [256][$];
  int           outstanding = 0;
  int           accepted = 0;
  int           results = 0;
  logic [63:0]  result_cycle [$];
  logic [63:0]  last_latency = '0;
  logic [63:0]  latency_peak = '0;
  logic [63:0]  last_progress = '0;
  logic         progress_exempt = 1'b0;
  int           faults_seen = 0;
  int           writes_accepted = 0;
  lookup_t      lookup_queue [$];
  write_t       write_queue [$];
  int           lookup_rate = 100;
  int           result_rate = 100;
  int           write_rate = 100;
  logic [7:0]   next_tag = '0;
  logic         lookup_hold = 1'b0;
  logic         result_hold_valid = 1'b0;
  logic [47:0]  result_hold = '0;
  logic         flushed = 1'b0;

  logic write_queue_visible = 1'b0;

  // context numbers as the intake hands them out, lowest free first, kept while context_check is set
  logic         context_check = 1'b0;
  logic         ready_watch = 1'b0;
  logic [63:0]  context_free = '1;
  logic [5:0]   tag_context [256];
  logic [28:0]  context_line [64];
  logic [127:0] context_keys [4];
  logic [28:0]  context_lines [4];

  // AXI4 read slave, reset with rst_n like the fabric's port
  axi_read_t   axi_reads [$];
  logic [63:0] axi_outstanding = '0;
  int          axi_latency_min = 2;
  int          axi_latency_max = 20;
  int          ar_ready_rate = 80;
  int          r_valid_rate = 80;
  logic        ar_block = 1'b0;
  logic        r_block = 1'b0;
  int          ar_block_age = 0;
  int          stale_request = 0;
  int          stale_sent = 0;
  int          error_beats = 0;
  int          reads_issued = 0;
  logic        beat_stale = 1'b0;
  logic        beat_error = 1'b0;
  logic        ar_hold_valid = 1'b0;
  logic [45:0] ar_hold = '0;

  // ring side: the ring's own reset, the bytes in flight through the block, and output stalls
  logic       ring_sync_first = 1'b0;
  logic       ring_sync_second = 1'b0;
  wire        ring_reset_now = test_mode ? !ring_rst_n : !ring_sync_second;
  ring_byte_t ring_in_byte = '0;
  logic       ring_in_busy = 1'b0;
  ring_byte_t ring_bytes [$];
  ring_byte_t ring_flight [$];
  int         ring_bytes_queued = 0;
  int         ring_bytes_sent = 0;
  logic       core_reset_request = 1'b1;
  logic       ring_reset_request = 1'b1;
  logic       test_mode_request = 1'b0;
  logic       ring_seen_reset = 1'b1;
  logic       ring_seen_prompt = 1'b0;
  logic       ring_out_hold = 1'b0;
  logic [7:0] ring_out_last = '0;
  logic       ring_checks_on = 1'b0;
  logic [31:0] ring_read_value = '0;
  int         ring_stall_rate = 0;
  logic [31:0] ring_stall_state = 32'd1;

  // tree building
  int onchip_next = 0;
  int onchip_limit = ONCHIP_LINES;
  int offchip_next = 0;
  int offchip_limit = 2048;
  int offchip_nodes = 0;
  logic [127:0] leaf_keys [$];
  logic [127:0] probe_keys [$];

  // Tasks and functions are static methods of a class, because Verilator then builds each one
  // once as its own function instead of inlining it into every caller. The tasks act on falling
  // edges, so that the processes below see their changes at the next rising edge.
  class bench;

    static function automatic void fail(input string message);
      errors++;
      $display("BENCH FAIL %s (at %0t ps, cycle %0d)", message, $time, cycle);
      if (errors >= 8) begin
        $display("BENCH FAIL stopping after %0d errors", errors);
        $finish;
      end
    endfunction

    static function automatic int unsigned random_below(input int unsigned limit);
      if (limit == 0)
        return 0;
      return $urandom % limit;
    endfunction

    static function automatic logic [255:0] random_line();
      logic [255:0] data;
      for (int i = 0; i < 8; i++)
        data[32 * i +: 32] = $urandom;
      return data;
    endfunction

    static function automatic logic [127:0] random_key();
      logic [127:0] key;
      for (int i = 0; i < 4; i++)
        key[32 * i +: 32] = $urandom;
      return key;
    endfunction

    static function automatic logic [7:0] line_byte(input logic [255:0] data, input int index);
      return data[8 * index +: 8];
    endfunction

    static function automatic logic [7:0] get_key_byte(input logic [127:0] key, input int index);
      return key[127 - 8 * index -: 8];
    endfunction

    static function automatic logic [127:0] set_key_byte(input logic [127:0] key, input int index, input logic [7:0] value);
      logic [127:0] result;
      result = key;
      result[127 - 8 * index -: 8] = value;
      return result;
    endfunction

    static function automatic int window_index(input logic [28:0] line, input region_t region);
      logic [28:0] offset;
      offset = line - region.offchip_low;
      if (line >= region.offchip_low && offset < WINDOW_LINES)
        return int'(offset);
      return -1;
    endfunction

    // one line read of the walk: 0 data, 1 no region, 2 bus error
    static function automatic int reference_read(input logic [28:0] line, input region_t region, output logic [255:0] data);
      int index;
      data = '0;
      case (region_of(line, region))
        REGION_ONCHIP: begin
          data = onchip_image[line[10:0]];
          return 0;
        end
        REGION_OFFCHIP: begin
          index = window_index(line, region);
          if (index < 0)
            return 2;
          if (offchip_error[index] != 2'd0)
            return 2;
          data = offchip_image[index];
          return 0;
        end
        default:
          return 1;
      endcase
    endfunction

    static function automatic outcome_t line_end(input int code, input logic [28:0] line);
      if (code == 1)
        return '{status: STATUS_FAULT, value: {9'd0, line}};
      return '{status: STATUS_BUS_ERROR, value: {9'd0, line}};
    endfunction

    // reference walk of the specification's node formats
    static function automatic outcome_t reference_walk(input logic [127:0] key, input logic [31:0] root, input region_t region);
      logic [31:0] pointer;
      logic [2:0] kind;
      logic [28:0] base;
      logic [28:0] next;
      logic [255:0] data;
      logic [255:0] more;
      logic [7:0] branch;
      logic [7:0] entry;
      logic [5:0] slot;
      int depth;
      int prefix_length;
      int count;
      int code;
      int found;
      pointer = root;
      depth = 0;
      for (int step = 0; step < 40; step++) begin
        /*verilator unroll_disable*/
        kind = pointer[31:29];
        base = pointer[28:0];
        if (kind == KIND_EMPTY)
          return '{status: STATUS_MISS, value: '0};
        if (kind > KIND_NODE256)
          return '{status: STATUS_FAULT, value: {9'd0, base}};
        code = reference_read(base, region, data);
        if (code != 0)
          return line_end(code, base);

        // leaf
        if (kind == KIND_LEAF) begin
          for (int i = 0; i < 16; i++)
            if (line_byte(data, i) != get_key_byte(key, i))
              return '{status: STATUS_MISS, value: '0};
          return '{status: STATUS_HIT, value: data[165:128]};
        end

        // header
        prefix_length = int'(line_byte(data, 0));
        count = int'(line_byte(data, 1));
        if (depth + prefix_length > 15)
          return '{status: STATUS_FAULT, value: {9'd0, base}};
        for (int j = 0; j < prefix_length && j < 8; j++)
          if (line_byte(data, 2 + j) != get_key_byte(key, depth + j))
            return '{status: STATUS_MISS, value: '0};
        branch = get_key_byte(key, depth + prefix_length);
        depth = depth + prefix_length + 1;

        // branch
        case (kind)
          KIND_NODE4: begin
            found = -1;
            for (int j = 0; j < count && j < 4; j++)
              if (found < 0 && line_byte(data, 10 + j) == branch)
                found = j;
            if (found < 0)
              return '{status: STATUS_MISS, value: '0};
            pointer = data[32 * (4 + found) +: 32];
          end
          KIND_NODE16: begin
            found = -1;
            for (int j = 0; j < count && j < 16; j++)
              if (found < 0 && line_byte(data, 16 + j) == branch)
                found = j;
            if (found < 0)
              return '{status: STATUS_MISS, value: '0};
            next = base + 29'd1 + 29'(found / 8);
            code = reference_read(next, region, more);
            if (code != 0)
              return line_end(code, next);
            pointer = more[32 * (found % 8) +: 32];
          end
          KIND_NODE48: begin
            next = base + 29'd1 + 29'(branch[7:5]);
            code = reference_read(next, region, more);
            if (code != 0)
              return line_end(code, next);
            entry = line_byte(more, int'(branch[4:0]));
            if (entry == 8'd0)
              return '{status: STATUS_MISS, value: '0};
            if (entry > 8'd48)
              return '{status: STATUS_FAULT, value: {9'd0, next}};
            slot = 6'(entry - 8'd1);
            next = base + 29'd9 + 29'(slot[5:3]);
            code = reference_read(next, region, more);
            if (code != 0)
              return line_end(code, next);
            pointer = more[32 * slot[2:0] +: 32];
          end
          default: begin
            next = base + 29'd1 + 29'(branch[7:3]);
            code = reference_read(next, region, more);
            if (code != 0)
              return line_end(code, next);
            pointer = more[32 * branch[2:0] +: 32];
          end
        endcase
      end
      return '{status: STATUS_FAULT, value: '1};
    endfunction

    static function automatic void allow(input int tag, input outcome_t outcome);
      foreach (allowed[tag][i])
        if (allowed[tag][i] == outcome)
          return;
      allowed[tag].push_back(outcome);
    endfunction

    static function automatic void expect_lookup(input int tag);
      allow(tag, reference_walk(tag_key[tag], cfg_root, cfg_region));
      if (alt_valid)
        allow(tag, reference_walk(tag_key[tag], alt_root, cfg_region));
    endfunction

    static function automatic string outcome_text(input int tag);
      string text;
      text = "";
      foreach (allowed[tag][i])
        text = {text, $sformatf(" status %0d value %h", allowed[tag][i].status, allowed[tag][i].value)};
      return text;
    endfunction

    static function automatic void take_result();
      int tag;
      int found;
      outcome_t outcome;
      tag = int'(result_tag);
      outcome = '{status: result_status, value: result_value};
      if (!tag_busy[tag]) begin
        fail($sformatf("result for tag %0d, which has no lookup outstanding", tag));
        return;
      end
      found = 0;
      foreach (allowed[tag][i])
        if (allowed[tag][i] == outcome)
          found = 1;
      if (found == 0)
        fail($sformatf("tag %0d key %h: result status %0d value %h, expected%s", tag, tag_key[tag], result_status, result_value, outcome_text(tag)));
      if (result_status == STATUS_FAULT)
        faults_seen++;
      if (context_check)
        context_free[tag_context[tag]] = 1'b1;
      tag_busy[tag] = 1'b0;
      allowed[tag].delete();
      outstanding--;
      results++;
      result_cycle.push_back(cycle);
      last_latency = cycle - tag_cycle[tag];
      if (last_latency > latency_peak)
        latency_peak = last_latency;
      last_progress = cycle;
    endfunction

    static function automatic void take_context(input int tag);
      int id;
      id = -1;
      for (int k = 63; k >= 0; k--)
        if (context_free[k])
          id = k;
      if (id < 0) begin
        fail("lookup accepted with every context number in use");
        return;
      end
      context_free[id] = 1'b0;
      tag_context[tag] = 6'(id);
      context_line[id] = '0;
      foreach (context_keys[i])
        if (context_keys[i] == lookup_key)
          context_line[id] = context_lines[i];
    endfunction

    static function automatic void accept_lookup();
      int tag;
      tag = int'(lookup_tag);
      if (tag_busy[tag])
        fail($sformatf("bench offered tag %0d twice", tag));
      tag_busy[tag] = 1'b1;
      tag_key[tag] = lookup_key;
      tag_cycle[tag] = cycle;
      tag_order[tag] = accepted;
      allowed[tag].delete();
      expect_lookup(tag);
      if (context_check)
        take_context(tag);
      outstanding++;
      accepted++;
      if (outstanding > 64)
        fail($sformatf("%0d lookups in flight", outstanding));
      last_progress = cycle;
    endfunction

    static function automatic void accept_write();
      onchip_image[node_wr_addr] = node_wr_data;
      writes_accepted++;
      if (write_queue_visible)
        for (int tag = 0; tag < 256; tag++)
          if (tag_busy[tag])
            expect_lookup(tag);
    endfunction

    // lookups accepted before this count are still outstanding
    static function automatic int oldest_outstanding();
      int oldest;
      oldest = accepted;
      for (int tag = 0; tag < 256; tag++)
        if (tag_busy[tag] && tag_order[tag] < oldest)
          oldest = tag_order[tag];
      return oldest;
    endfunction

    static function automatic void flush_core();
      for (int tag = 0; tag < 256; tag++) begin
        /*verilator unroll_disable*/
        tag_busy[tag] = 1'b0;
        allowed[tag].delete();
      end
      outstanding = 0;
      faults_seen = 0;
      error_beats = 0;
      stale_sent = 0;
    endfunction

    // ring master
    static task automatic ring_frame(input logic [7:0] head, input logic [31:0] data, input int bytes, input bit tail);
      for (int i = 0; i < bytes; i++)
        ring_bytes.push_back('{valid: 1'b1, read: head[7:6] == 2'b10 && i > 0, index: 2'(i - 1), data: i == 0 ? head : data[8 * (i - 1) +: 8]});
      if (tail)
        ring_bytes.push_back('{valid: 1'b0, read: 1'b0, index: 2'd0, data: 8'($urandom)});
      ring_bytes_queued += bytes + int'(tail);
      while (ring_bytes_sent < ring_bytes_queued)
        @(negedge ring_clk);
    endtask

    static task automatic ring_write(input logic [5:0] address, input logic [31:0] data);
      ring_frame({2'b01, address}, data, 5, 1);
    endtask

    // waits until every byte sent has been taken and has left on ring_out
    static task automatic ring_drain();
      for (int i = 0; i < 1000 && (ring_flight.size() > 0 || ring_in_valid); i++)
        @(negedge ring_clk);
      if (ring_flight.size() > 0 || ring_in_valid)
        fail("ring bytes never taken or never left on ring_out");
      repeat (2) @(negedge ring_clk);
    endtask

    static task automatic ring_read(input logic [5:0] address, output logic [31:0] data);
      ring_frame({2'b10, address}, $urandom, 5, 1);
      ring_drain();
      data = ring_read_value;
    endtask

    static task automatic ring_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      ring_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    // waits until no configuration transfer is in flight
    static task automatic wait_transfer();
      logic [31:0] data;
      for (int i = 0; i < 60; i++) begin
        /*verilator unroll_disable*/
        ring_read(REG_STATUS, data);
        if (data[0] == 1'b0)
          return;
      end
      fail("configuration transfer never finished");
    endtask

    static task automatic configure(input logic [31:0] root, input region_t region, input logic [7:0] lane_enable);
      ring_write(REG_ROOT, root);
      ring_write(REG_ONCHIP_BASE, 32'(region.onchip_base));
      ring_write(REG_OFFCHIP_LOW, 32'(region.offchip_low));
      ring_write(REG_OFFCHIP_HIGH, 32'(region.offchip_high));
      ring_write(REG_AXI_HIGH, 32'(region.axi_high));
      ring_write(REG_LANE_ENABLE, 32'(lane_enable));
      wait_transfer();
      cfg_root = root;
      cfg_region = region;
      cfg_lane_enable = lane_enable;
    endtask

    static task automatic set_root(input logic [31:0] root);
      ring_write(REG_ROOT, root);
      wait_transfer();
      cfg_root = root;
    endtask

    static task automatic set_lanes(input logic [7:0] lane_enable);
      ring_write(REG_LANE_ENABLE, 32'(lane_enable));
      wait_transfer();
      cfg_lane_enable = lane_enable;
    endtask

    // core-side helpers
    static task automatic cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic offer(input logic [127:0] key);
      lookup_queue.push_back('{forced: 1'b0, tag: 8'd0, key: key});
    endtask

    static task automatic wait_idle(input string what);
      logic [63:0] start;
      start = cycle;
      while (lookup_queue.size() > 0 || lookup_valid || outstanding > 0 || write_queue.size() > 0 || node_wr_valid) begin
        @(negedge clk);
        if (cycle - start > 200000) begin
          fail($sformatf("%s: lookups never finished (%0d queued, %0d outstanding)", what, lookup_queue.size(), outstanding));
          lookup_queue.delete();
          return;
        end
      end
      cycles(4);
    endtask

    static task automatic wait_results(input int count);
      logic [63:0] start;
      start = cycle;
      while (results < count) begin
        @(negedge clk);
        if (cycle - start > 200000) begin
          fail($sformatf("only %0d of %0d results arrived", results, count));
          return;
        end
      end
    endtask

    static task automatic load_image();
      for (int n = 0; n < ONCHIP_LINES; n++)
        write_queue.push_back('{visible: 1'b0, addr: 11'(n), data: onchip_build[n]});
      while (write_queue.size() > 0 || node_wr_valid)
        @(negedge clk);
      cycles(8);
    endtask

    // the reset pins follow these requests at the next clock edge
    static task automatic core_reset(input int length);
      @(negedge clk);
      core_reset_request = 1'b1;
      repeat (length) @(negedge clk);
      core_reset_request = 1'b0;
    endtask

    static task automatic ring_reset(input int length);
      @(negedge ring_clk);
      ring_reset_request = 1'b1;
      repeat (length) @(negedge ring_clk);
      ring_reset_request = 1'b0;
    endtask

    // the ring registers from LANE_DRAINED up show the core's state this many ring cycles after it settles
    static task automatic wait_copies();
      repeat (COPY_RING_CYCLES) @(negedge ring_clk);
    endtask

    // waits out the ring's synchronizer, so that the next frame starts in the first ring cycle after reset
    static task automatic ring_after_reset();
      repeat (SYNC_DEPTH) @(negedge ring_clk);
    endtask

    static function automatic logic [28:0] onchip_line(input int number);
      return {cfg_region.onchip_base, 11'(number)};
    endfunction

    static function automatic void clear_images();
      for (int n = 0; n < ONCHIP_LINES; n++)
        onchip_build[n] = '0;
      for (int n = 0; n < WINDOW_LINES; n++) begin
        /*verilator unroll_disable*/
        offchip_image[n] = '0;
        offchip_error[n] = 2'd0;
      end
      onchip_next = 0;
      offchip_next = 0;
      offchip_nodes = 0;
      leaf_keys.delete();
      probe_keys.delete();
    endfunction

    static function automatic void put_line(input logic [28:0] line, input logic [255:0] data);
      int index;
      if (region_of(line, cfg_region) == REGION_ONCHIP)
        onchip_build[line[10:0]] = data;
      else begin
        index = window_index(line, cfg_region);
        if (index >= 0)
          offchip_image[index] = data;
      end
    endfunction

    static function automatic logic [255:0] get_line(input logic [28:0] line);
      int index;
      if (region_of(line, cfg_region) == REGION_ONCHIP)
        return onchip_build[line[10:0]];
      index = window_index(line, cfg_region);
      if (index >= 0)
        return offchip_image[index];
      return '0;
    endfunction

    static function automatic void put_word(input logic [28:0] line, input int word, input logic [31:0] value);
      logic [255:0] data;
      data = get_line(line);
      data[32 * word +: 32] = value;
      put_line(line, data);
    endfunction

    static function automatic logic [255:0] leaf_line(input logic [127:0] key, input logic [37:0] value);
      logic [255:0] data;
      data = '0;
      for (int i = 0; i < 16; i++)
        data[8 * i +: 8] = get_key_byte(key, i);
      data[165:128] = value;
      return data;
    endfunction

    static function automatic logic [255:0] header_line(input int prefix_length, input int count, input logic [127:0] key, input int depth);
      logic [255:0] data;
      data = random_line();
      data[7:0] = 8'(prefix_length);
      data[15:8] = 8'(count);
      for (int j = 0; j < 8; j++)
        if (j < prefix_length && depth + j < 16)
          data[8 * (2 + j) +: 8] = get_key_byte(key, depth + j);
      return data;
    endfunction

    static function automatic logic [255:0] node4_line(input int prefix_length, input int count, input logic [127:0] key, input int depth,
                                                       input logic [31:0] branches, input logic [127:0] pointers);
      logic [255:0] data;
      data = header_line(prefix_length, count, key, depth);
      data[111:80] = branches;
      data[127:112] = '0;
      data[255:128] = pointers;
      return data;
    endfunction

    // allocates lines on chip or off chip; returns 0 when full
    static function automatic logic allocate(input int count, input logic offchip, output logic [28:0] base);
      base = '0;
      if (offchip) begin
        if (offchip_next + count > offchip_limit)
          return 1'b0;
        base = cfg_region.offchip_low + 29'(offchip_next);
        offchip_next += count;
        return 1'b1;
      end
      if (onchip_next + count > onchip_limit)
        return 1'b0;
      base = onchip_line(onchip_next);
      onchip_next += count;
      return 1'b1;
    endfunction

    static function automatic logic [28:0] no_region_line();
      logic [28:0] line;
      for (int i = 0; i < 50; i++) begin
        /*verilator unroll_disable*/
        line = 29'($urandom);
        if (region_of(line, cfg_region) == REGION_NONE)
          return line;
      end
      return line;
    endfunction

    static function automatic logic [37:0] random_value();
      return {6'($urandom), 32'($urandom)};
    endfunction

    static function automatic logic [31:0] distinct_bytes(input int count, output logic [7:0] bytes [16]);
      logic [255:0] used;
      logic [7:0] value;
      used = '0;
      for (int j = 0; j < 16; j++) begin
        /*verilator unroll_disable*/
        bytes[j] = 8'($urandom);
        if (j < count) begin
          value = 8'($urandom);
          while (used[value])
            value = value + 8'd1;
          used[value] = 1'b1;
          bytes[j] = value;
        end
      end
      return '0;
    endfunction

    // random tree with every node kind and injected faults
    static function automatic logic [31:0] build_random_tree(input int budget, input int offchip_rate, input int fault_rate);
      todo_t todo [$];
      todo_t slot;
      todo_t child;
      logic [31:0] root;
      logic [31:0] pointer;
      logic [28:0] base;
      logic [255:0] data;
      logic [7:0] bytes [16];
      logic [7:0] entry;
      logic [2:0] kind;
      int nodes;
      int depth;
      int prefix_length;
      int children;
      int count;
      int roll;
      int capacity;
      int lines;
      logic placed;
      logic [5:0] slots [48];
      logic [47:0] slot_used;
      logic [28:0] edge_lines [2];
      root = '0;
      nodes = 0;
      onchip_limit = ONCHIP_LINES - 1;
      edge_lines[0] = onchip_line(ONCHIP_LINES - 1);
      edge_lines[1] = cfg_region.offchip_low + 29'(WINDOW_LINES - 1);
      foreach (edge_lines[i]) begin
        data = header_line(0, 16, random_key(), 0);
        data[127:80] = '0;
        put_line(edge_lines[i], data);
      end
      todo.push_back('{root: 1'b1, line: '0, word: '0, depth: '0, key: random_key()});
      while (todo.size() > 0) begin
        slot = todo.pop_front();
        depth = int'(slot.depth);
        probe_keys.push_back(slot.key);
        roll = random_below(100);
        pointer = '0;

        // the root is always a sound inner node, so that every lookup walks on past it
        if (slot.root)
          roll = 100;

        // injected faults and misses in the pointer itself
        if (roll < fault_rate / 3)
          pointer = '0;
        else if (roll < 2 * fault_rate / 3)
          pointer = {3'(6 + random_below(2)), 29'($urandom)};
        else if (roll < fault_rate) begin
          if (cfg_region.offchip_high - cfg_region.offchip_low > 29'(WINDOW_LINES) && random_below(2) == 0)
            pointer = {KIND_LEAF, cfg_region.offchip_low + 29'(WINDOW_LINES) + 29'(random_below(1000))};
          else
            pointer = {3'(1 + random_below(5)), no_region_line()};
        end

        // a multi-line node in the last line of a region, whose further lines lie past its end
        else if (roll < fault_rate + 3)
          pointer = {3'(KIND_NODE16 + random_below(3)), edge_lines[random_below(2)]};
        else begin
          roll = slot.root ? 30 + random_below(70) : random_below(100);
          if (depth >= 12 || nodes >= budget || roll < 30)
            kind = KIND_LEAF;
          else if (roll < 60)
            kind = KIND_NODE4;
          else if (roll < 80)
            kind = KIND_NODE16;
          else if (roll < 90)
            kind = KIND_NODE48;
          else
            kind = KIND_NODE256;
          lines = kind == KIND_NODE16 ? 3 : kind == KIND_NODE48 ? 15 : kind == KIND_NODE256 ? 33 : 1;
          placed = allocate(lines, random_below(100) < offchip_rate, base);
          if (!placed)
            placed = allocate(lines, 1'b0, base);
          if (!placed)
            placed = allocate(lines, 1'b1, base);
          if (!placed)
            kind = KIND_EMPTY;
          else if (region_of(base, cfg_region) == REGION_OFFCHIP)
            offchip_nodes++;
          nodes++;

          // prefix length, now and then past the key's end
          prefix_length = random_below(3);
          roll = random_below(100);
          if (roll < 15)
            prefix_length = 3 + random_below(6);
          else if (roll < 20)
            prefix_length = 9 + random_below(3);
          if (depth + prefix_length > 15)
            prefix_length = 15 - depth;
          if (!slot.root && random_below(100) < fault_rate / 4)
            prefix_length = 16 - depth + random_below(3);
          if (prefix_length < 0)
            prefix_length = 0;

          case (kind)
            KIND_LEAF: begin
              put_line(base, leaf_line(slot.key, random_value()));
              leaf_keys.push_back(slot.key);
            end
            KIND_NODE4, KIND_NODE16: begin
              capacity = kind == KIND_NODE4 ? 4 : 16;
              children = 1 + random_below(capacity);
              count = children;
              roll = random_below(100);
              if (roll < 8)
                count = children + random_below(250);
              else if (roll < 16 && children > 1)
                count = children - 1;
              void'(distinct_bytes(children, bytes));
              // a later slot with an earlier slot's byte is never taken
              if (children > 2 && random_below(100) < 15)
                bytes[children - 1] = bytes[0];
              if (kind == KIND_NODE4) begin
                data = header_line(prefix_length, count, slot.key, depth);
                data[127:80] = '0;
                for (int j = 0; j < 4; j++) begin
                  /*verilator unroll_disable*/
                  data[8 * (10 + j) +: 8] = bytes[j];
                  data[32 * (4 + j) +: 32] = $urandom;
                end
                put_line(base, data);
              end
              else begin
                data = header_line(prefix_length, count, slot.key, depth);
                data[127:80] = '0;
                for (int j = 0; j < 16; j++)
                  data[8 * (16 + j) +: 8] = bytes[j];
                put_line(base, data);
                put_line(base + 29'd1, random_line());
                put_line(base + 29'd2, random_line());
              end
              for (int j = 0; j < children && j < count; j++) begin
                /*verilator unroll_disable*/
                if (j == children - 1 && children > 2 && bytes[j] == bytes[0])
                  continue;
                child.root = 1'b0;
                child.line = kind == KIND_NODE4 ? base : base + 29'd1 + 29'(j / 8);
                child.word = kind == KIND_NODE4 ? 3'(4 + j) : 3'(j % 8);
                child.depth = 5'(depth + prefix_length + 1);
                child.key = depth + prefix_length < 16 ? set_key_byte(slot.key, depth + prefix_length, bytes[j]) : slot.key;
                if (depth + prefix_length <= 15)
                  todo.push_back(child);
              end
            end
            KIND_NODE48: begin
              children = 1 + random_below(20);
              void'(distinct_bytes(children, bytes));
              put_line(base, header_line(prefix_length, children, slot.key, depth));
              for (int k = 1; k < 15; k++)
                put_line(base + 29'(k), '0);
              slot_used = '0;
              for (int j = 0; j < children; j++) begin
                /*verilator unroll_disable*/
                slots[j] = 6'(random_below(48));
                while (slot_used[slots[j]])
                  slots[j] = (slots[j] == 6'd47) ? 6'd0 : slots[j] + 6'd1;
                slot_used[slots[j]] = 1'b1;
              end
              for (int j = 0; j < children; j++) begin
                /*verilator unroll_disable*/
                data = get_line(base + 29'd1 + 29'(bytes[j][7:5]));
                data[8 * bytes[j][4:0] +: 8] = 8'(slots[j] + 6'd1);
                put_line(base + 29'd1 + 29'(bytes[j][7:5]), data);
              end
              // an index past 48 and an index to an empty slot
              if (random_below(100) < 30) begin
                entry = 8'($urandom);
                data = get_line(base + 29'd1 + 29'(entry[7:5]));
                if (data[8 * entry[4:0] +: 8] == 8'd0)
                  data[8 * entry[4:0] +: 8] = 8'(49 + random_below(207));
                put_line(base + 29'd1 + 29'(entry[7:5]), data);
                entry = 8'($urandom);
                data = get_line(base + 29'd1 + 29'(entry[7:5]));
                for (int s = 0; s < 48; s++)
                  if (data[8 * entry[4:0] +: 8] == 8'd0 && !slot_used[s])
                    data[8 * entry[4:0] +: 8] = 8'(s + 1);
                put_line(base + 29'd1 + 29'(entry[7:5]), data);
              end
              for (int j = 0; j < children; j++) begin
                /*verilator unroll_disable*/
                child.root = 1'b0;
                child.line = base + 29'd9 + 29'(slots[j][5:3]);
                child.word = slots[j][2:0];
                child.depth = 5'(depth + prefix_length + 1);
                child.key = depth + prefix_length < 16 ? set_key_byte(slot.key, depth + prefix_length, bytes[j]) : slot.key;
                if (depth + prefix_length <= 15)
                  todo.push_back(child);
              end
            end
            KIND_NODE256: begin
              children = 1 + random_below(12);
              void'(distinct_bytes(children, bytes));
              put_line(base, header_line(prefix_length, children, slot.key, depth));
              for (int k = 1; k < 33; k++)
                put_line(base + 29'(k), '0);
              for (int j = 0; j < children; j++) begin
                /*verilator unroll_disable*/
                child.root = 1'b0;
                child.line = base + 29'd1 + 29'(bytes[j][7:3]);
                child.word = bytes[j][2:0];
                child.depth = 5'(depth + prefix_length + 1);
                child.key = depth + prefix_length < 16 ? set_key_byte(slot.key, depth + prefix_length, bytes[j]) : slot.key;
                if (depth + prefix_length <= 15)
                  todo.push_back(child);
              end
            end
            default: ;
          endcase
          pointer = kind == KIND_EMPTY ? 32'd0 : {kind, base};
        end

        if (slot.root)
          root = pointer;
        else
          put_word(slot.line, int'(slot.word), pointer);
      end
      onchip_limit = ONCHIP_LINES;
      return root;
    endfunction

    static function automatic logic [127:0] random_lookup_key();
      logic [127:0] key;
      int roll;
      roll = random_below(100);
      if (roll < 55 && leaf_keys.size() > 0)
        return leaf_keys[random_below(leaf_keys.size())];
      if (roll < 75 && leaf_keys.size() > 0) begin
        key = leaf_keys[random_below(leaf_keys.size())];
        return set_key_byte(key, random_below(16), 8'($urandom));
      end
      if (roll < 92 && probe_keys.size() > 0)
        return probe_keys[random_below(probe_keys.size())];
      return random_key();
    endfunction

    static function automatic region_t random_region();
      region_t region;
      logic [28:0] onchip_start;
      int roll;
      region.onchip_base = 18'($urandom);
      region.offchip_low = 29'($urandom % 32'h1FFF_0000);
      onchip_start = {region.onchip_base, 11'd0};
      if (onchip_start + 29'd2048 > region.offchip_low && onchip_start < region.offchip_low + 29'd4096)
        region.onchip_base = region.onchip_base ^ 18'h20000;
      roll = random_below(100);
      if (roll < 60)
        region.offchip_high = region.offchip_low + 29'd4095;
      else if (roll < 80)
        region.offchip_high = region.offchip_low + 29'(600 + random_below(1500));
      else
        region.offchip_high = region.offchip_low + 29'(4096 + random_below(100000));
      region.axi_high = 6'($urandom);
      return region;
    endfunction

    // sets a random configuration's region in the bench before a tree is built there
    static task automatic random_tree_setup(input int budget, input int offchip_rate, input int fault_rate, input int error_rate,
                                            input logic [7:0] lane_enable, output logic [31:0] root);
      region_t region;
      region = random_region();
      cfg_region = region;

      // a tree with too few off-chip nodes is built again, so that every seed reads over AXI
      for (int attempt = 0; attempt < 20; attempt++) begin
        /*verilator unroll_disable*/
        clear_images();
        root = build_random_tree(budget, offchip_rate, fault_rate);
        if (offchip_rate == 0 || offchip_nodes >= TREE_OFFCHIP_MIN)
          break;
      end
      if (offchip_rate > 0 && offchip_nodes < TREE_OFFCHIP_MIN)
        fail($sformatf("random tree with only %0d off-chip nodes", offchip_nodes));
      for (int n = 0; n < WINDOW_LINES; n++)
        if (random_below(1000) < error_rate)
          offchip_error[n] = 2'(1 + random_below(3));
      load_image();
      configure(root, region, lane_enable);
    endtask

    static task automatic offer_random(input int count);
      for (int i = 0; i < count; i++)
        offer(random_lookup_key());
    endtask

    // counters read over the ring against the bench's own counts
    static task automatic check_counters(input string what);
      cycles(2500);
      ring_expect(REG_FAULT_COUNT, 32'(faults_seen > 65535 ? 65535 : faults_seen), {what, ": FAULT_COUNT"});
      ring_expect(REG_BUS_ERROR_COUNT, 32'(error_beats > 65535 ? 65535 : error_beats), {what, ": BUS_ERROR_COUNT"});
      ring_expect(REG_STALE_COUNT, 32'(stale_sent > 65535 ? 65535 : stale_sent), {what, ": STALE_COUNT"});
    endtask

    // counters clear with a core reset
    static task automatic clear_counts();
      error_beats = 0;
      stale_sent = 0;
      faults_seen = 0;
    endtask

    static task automatic inject_stale();
      int stale_before;
      stale_before = stale_sent;
      @(negedge clk);
      ar_block = 1'b1;
      cycles(2);
      stale_request = 1;
      while (stale_sent == stale_before)
        @(negedge clk);
      ar_block = 1'b0;
    endtask

    // waits until an off-chip read is outstanding, so that the reset which follows meets it
    static task automatic wait_reads(input string what);
      for (int i = 0; i < 3000 && axi_outstanding == '0; i++)
        @(negedge clk);
      if (axi_outstanding == '0)
        fail($sformatf("%s: no AXI read outstanding", what));
      $display("%s: %0d lookups in flight, %0d AXI reads outstanding", what, outstanding, $countones(axi_outstanding));
    endtask

    static task automatic axi_defaults();
      axi_latency_min = 2;
      axi_latency_max = 20;
      ar_ready_rate = 80;
      r_valid_rate = 80;
      ar_block = 1'b0;
      r_block = 1'b0;
    endtask

    // start of every run: both resets, then the lane count from LANE_ENABLE's reset value
    static task automatic start_run();
      logic [31:0] data;
      core_reset_request = 1'b1;
      ring_reset_request = 1'b1;
      repeat (4) @(negedge ring_clk);
      checks_on = 1'b1;
      ring_checks_on = 1'b1;
      repeat (6) @(negedge ring_clk);
      ring_reset_request = 1'b0;
      repeat (100) @(negedge clk);
      core_reset_request = 1'b0;
      cycles(4);
      ring_after_reset();
      ring_read(REG_LANE_ENABLE, data);
      lanes = $countones(data);
      all_lanes = 8'(data);
      if (lanes < 3 || lanes > 5 || data != (32'd1 << lanes) - 32'd1)
        fail($sformatf("LANE_ENABLE resets to %h, not 3 to 5 ones", data));
      if (lanes < 1) begin
        lanes = 1;
        all_lanes = 8'd1;
      end
      cfg_lane_enable = all_lanes;
      wait_transfer();
    endtask

    static task automatic finish_run();
      wait_idle("end of run");
      cycles(200);
      $display("lookups %0d, results %0d, node writes %0d, AXI reads %0d", accepted, results, writes_accepted, reads_issued);
      if (outstanding != 0 || result_valid)
        fail("results left over at the end");
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    endtask

  `include "art_tb_tests.svh"

  endclass

  // core side: handshakes, checks and drivers
  always @(posedge clk) begin
    lookup_t offer;
    write_t store;
    int pick;
    cycle <= cycle + 64'd1;
    core_sync_first <= rst_n;
    core_sync_second <= core_sync_first;
    core_reset_last <= core_reset_now;

    // no port accepts while the core is in reset
    if (checks_on && core_reset_now && core_reset_last) begin
      if (lookup_ready !== 1'b0)
        bench::fail("lookup_ready high during core reset");
      if (node_wr_ready !== 1'b0)
        bench::fail("node_wr_ready high during core reset");
      if (axi_rready !== 1'b0)
        bench::fail("axi_rready high during core reset");
      if (axi_arvalid !== 1'b0)
        bench::fail("axi_arvalid high during core reset");
      if (result_valid !== 1'b0)
        bench::fail("result_valid high during core reset");
    end
    if (checks_on && !core_reset_now && !core_reset_last && node_wr_ready !== 1'b1)
      bench::fail("node_wr_ready low out of reset");

    // with no write-back waiting for the store, a free context number frees the skid register
    if (checks_on && ready_watch && outstanding < 64 && lookup_ready !== 1'b1)
      bench::fail($sformatf("lookup_ready low with %0d lookups in flight", outstanding));

    // a result stays until it is taken
    if (checks_on && result_hold_valid && !core_reset_now) begin
      if (result_valid !== 1'b1 || {result_tag, result_status, result_value} !== result_hold)
        bench::fail("result changed or dropped before it was taken");
    end
    result_hold_valid <= result_valid && !result_ready && !core_reset_now;
    result_hold <= {result_tag, result_status, result_value};

    // handshakes
    if (checks_on && result_valid && result_ready)
      bench::take_result();
    if (checks_on && lookup_valid && lookup_ready)
      bench::accept_lookup();
    if (checks_on && node_wr_valid && node_wr_ready)
      bench::accept_write();

    // what a core reset drops
    if (core_reset_now && core_reset_last) begin
      if (!flushed)
        bench::flush_core();
      flushed <= 1'b1;
      last_progress = cycle;
    end
    else
      flushed <= 1'b0;

    // progress
    if (checks_on && !progress_exempt && (outstanding > 0 || lookup_valid) && cycle - last_progress > PROGRESS_LIMIT) begin
      bench::fail($sformatf("no lookup accepted or result returned for %0d cycles (%0d outstanding)", PROGRESS_LIMIT, outstanding));
      last_progress = cycle;
    end

    // lookup driver
    if (!lookup_valid || lookup_ready) begin
      lookup_valid <= 1'b0;
      lookup_key <= bench::random_key();
      lookup_tag <= 8'($urandom);
      if (lookup_queue.size() > 0 && !lookup_hold && bench::random_below(100) < lookup_rate) begin
        offer = lookup_queue[0];
        pick = -1;
        if (offer.forced) begin
          if (!tag_busy[offer.tag])
            pick = int'(offer.tag);
        end
        else begin
          for (int i = 0; i < 256 && pick < 0; i++)
            if (!tag_busy[8'(next_tag + i)])
              pick = int'(8'(next_tag + i));
        end
        if (pick >= 0) begin
          void'(lookup_queue.pop_front());
          lookup_valid <= 1'b1;
          lookup_key <= offer.key;
          lookup_tag <= 8'(pick);
          next_tag <= 8'(pick + 1);
        end
      end
    end

    // node-write driver
    if (!node_wr_valid || node_wr_ready) begin
      node_wr_valid <= 1'b0;
      node_wr_addr <= 11'($urandom);
      node_wr_data <= bench::random_line();
      if (write_queue.size() > 0 && bench::random_below(100) < write_rate) begin
        store = write_queue.pop_front();
        node_wr_valid <= 1'b1;
        node_wr_addr <= store.addr;
        node_wr_data <= store.data;
        write_queue_visible <= store.visible;
      end
    end

    result_ready <= bench::random_below(100) < result_rate;
  end

  always @(posedge clk) begin
    logic [28:0] line;
    int index;
    int ready [$];
    int choice;
    logic [5:0] id;
    axi_read_t read;

    // AXI4: an address stays until it is taken
    if (checks_on && ar_hold_valid && !core_reset_now && (axi_arvalid !== 1'b1 || {axi_araddr, axi_arid} !== ar_hold))
      bench::fail("axi_arvalid dropped or address changed before axi_arready");
    ar_hold_valid <= axi_arvalid && !axi_arready && !core_reset_now;
    ar_hold <= {axi_araddr, axi_arid};

    // address handshake
    if (checks_on && axi_arvalid && axi_arready) begin
      line = axi_araddr[33:5];
      if (axi_araddr[4:0] != 5'd0 || axi_araddr[39:34] != cfg_region.axi_high)
        bench::fail($sformatf("read address %h does not follow the region rule", axi_araddr));
      if (region_of(line, cfg_region) != REGION_OFFCHIP)
        bench::fail($sformatf("read of line %h, which is not off-chip", line));
      if (axi_outstanding[axi_arid])
        bench::fail($sformatf("second read for arid %0d", axi_arid));
      if (context_check && (context_free[axi_arid] || context_line[axi_arid] != line))
        bench::fail($sformatf("read of line %h for context %0d, whose lookup reads %h", line, axi_arid, context_line[axi_arid]));
      axi_outstanding[axi_arid] = 1'b1;
      axi_reads.push_back('{id: axi_arid, line: line, due: cycle + 64'(axi_latency_min) + 64'(bench::random_below(axi_latency_max - axi_latency_min + 1))});
      reads_issued++;
    end

    // data handshake
    if (checks_on && axi_rvalid && axi_rready) begin
      if (beat_stale)
        stale_sent++;
      else begin
        axi_outstanding[axi_rid] = 1'b0;
        if (beat_error)
          error_beats++;
      end
    end

    if (!rst_n) begin
      axi_reads.delete();
      axi_outstanding = '0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      stale_request = 0;
    end
    else begin
      axi_arready <= !ar_block && bench::random_below(100) < ar_ready_rate;
      ar_block_age = ar_block ? ar_block_age + 1 : 0;
      if (!axi_rvalid || axi_rready) begin
        axi_rvalid <= 1'b0;
        axi_rdata <= bench::random_line();
        axi_rid <= 6'($urandom);
        axi_rresp <= 2'($urandom);
        axi_rlast <= 1'($urandom);
        beat_stale <= 1'b0;
        beat_error <= 1'b0;
        if (stale_request > 0 && ar_block && ar_block_age > 3) begin
          choice = -1;
          for (int i = 0; i < 64 && choice < 0; i++) begin
            /*verilator unroll_disable*/
            id = 6'($urandom);
            if (!axi_outstanding[id])
              choice = int'(id);
          end
          if (choice >= 0) begin
            stale_request--;
            axi_rvalid <= 1'b1;
            axi_rid <= 6'(choice);
            axi_rresp <= 2'd0;
            axi_rlast <= 1'b1;
            beat_stale <= 1'b1;
          end
        end
        else if (!r_block && bench::random_below(100) < r_valid_rate) begin
          ready.delete();
          foreach (axi_reads[i])
            if (axi_reads[i].due <= cycle)
              ready.push_back(i);
          if (ready.size() > 0) begin
            choice = ready[bench::random_below(ready.size())];
            read = axi_reads[choice];
            axi_reads.delete(choice);
            index = bench::window_index(read.line, cfg_region);
            axi_rvalid <= 1'b1;
            axi_rid <= read.id;
            axi_rlast <= 1'b1;
            if (index < 0) begin
              axi_rresp <= 2'd2;
              beat_error <= 1'b1;
            end
            else if (offchip_error[index] == 2'd1) begin
              axi_rresp <= 2'd2;
              beat_error <= 1'b1;
            end
            else if (offchip_error[index] == 2'd2) begin
              axi_rresp <= 2'd3;
              beat_error <= 1'b1;
            end
            else if (offchip_error[index] == 2'd3) begin
              axi_rresp <= 2'd0;
              axi_rlast <= 1'b0;
              axi_rdata <= offchip_image[index];
              beat_error <= 1'b1;
            end
            else begin
              axi_rresp <= 2'd0;
              axi_rdata <= offchip_image[index];
            end
          end
        end
      end
    end
  end

  // The test processes queue ring bytes and reset requests, and these processes drive the pins,
  // because Verilator does not wake the design's combinational logic on a change made in a class task.
  always @(posedge clk)
    rst_n <= !core_reset_request;

  always @(posedge clk)
    test_mode <= test_mode_request;

  always @(posedge ring_clk)
    ring_rst_n <= !ring_reset_request;

  // The sender holds each byte until ring_in_ready takes it, and a gap entry drives ring_in_valid
  // low for one cycle. An entry counts as sent once it is driven.
  always @(posedge ring_clk) begin
    if (ring_in_busy && (!ring_in_valid || ring_in_ready))
      ring_in_busy = 1'b0;
    if (!ring_in_busy && ring_bytes.size() > 0) begin
      ring_in_byte <= ring_bytes.pop_front();
      ring_in_busy = 1'b1;
      ring_bytes_sent++;
    end
    else if (!ring_in_busy)
      ring_in_byte.valid <= 1'b0;
  end

  assign ring_in_valid = ring_in_byte.valid;
  assign ring_in_data = ring_in_byte.data;

  // ring_out_ready changes on the falling edge, so that a path from it to ring_in_ready would show.
  // Its stalls come from a generator of their own, which leaves the run's other random choices as
  // they were.
  always @(negedge ring_clk) begin
    ring_stall_state = ring_stall_state * 32'd1103515245 + 32'd12345;
    ring_out_ready <= 32'(ring_stall_state[30:16]) % 100 >= 32'(ring_stall_rate);
  end

  always @(ring_in_ready)
    if (ring_checks_on && ring_clk === 1'b0)
      bench::fail("ring_in_ready changed between ring_clk edges");

  // every byte taken comes out in order, at once when nothing is ahead of it
  always @(posedge ring_clk) begin
    ring_byte_t expected;
    logic taken;
    ring_sync_first <= ring_rst_n;
    ring_sync_second <= ring_sync_first;
    taken = ring_in_valid && ring_in_ready;
    if (ring_checks_on) begin
      if (ring_reset_now && ring_in_ready !== 1'b0)
        bench::fail("ring_in_ready high during ring reset");
      if (ring_seen_reset) begin
        if (ring_out_valid !== 1'b0)
          bench::fail("ring_out_valid high during ring reset");
      end
      else begin
        if (ring_out_hold && (ring_out_valid !== 1'b1 || ring_out_data !== ring_out_last))
          bench::fail("ring_out_valid dropped or ring_out_data changed before ring_out_ready");
        if (ring_seen_prompt && ring_out_valid !== 1'b1)
          bench::fail("a ring byte with nothing ahead of it did not appear one ring cycle after it was taken");
        if (ring_out_valid && ring_out_ready) begin
          if (ring_flight.size() == 0)
            bench::fail($sformatf("ring_out_data %h with no ring byte taken", ring_out_data));
          else begin
            expected = ring_flight.pop_front();
            if (expected.read)
              ring_read_value[8 * expected.index +: 8] = ring_out_data;
            else if (ring_out_data !== expected.data)
              bench::fail($sformatf("ring_out_data %h, expected %h", ring_out_data, expected.data));
          end
        end
      end
    end

    // the bytes in the block are lost in a ring reset
    if (ring_reset_now)
      ring_flight.delete();
    else if (taken)
      ring_flight.push_back(ring_in_byte);
    ring_seen_prompt <= taken && !ring_reset_now && ring_flight.size() == 1;
    ring_seen_reset <= ring_reset_now;
    ring_out_hold <= ring_out_valid && !ring_out_ready && !ring_reset_now;
    ring_out_last <= ring_out_data;
  end

  // watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 1500;
    #(limit_us * 1000);
    $display("BENCH FAIL watchdog: run still going after %0d us", limit_us);
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);
    bench::start_run();
    case (test_name)
      "workload": bench::test_workload();
      "bank": bench::test_bank();
      "random": bench::test_random();
      "axi": bench::test_axi();
      "writes": bench::test_writes();
      "ring": bench::test_ring();
      "core_reset": bench::test_core_reset();
      "ring_reset": bench::test_ring_reset();
      "resets": bench::test_resets();
      "cases": bench::test_cases();
      "review": bench::test_review();
      "fairness": bench::test_fairness();
      "root_change": bench::test_root_change();
      "lanes_off": bench::test_lanes_off();
      "offchip_burst": bench::test_offchip_burst();
      "ring_start": bench::test_ring_start();
      "write_reset": bench::test_write_reset();
      default: bench::fail($sformatf("unknown test '%s'", test_name));
    endcase
    bench::finish_run();
  end

endmodule
