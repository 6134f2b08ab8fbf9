module art_fetch
  import art_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,
  input  logic                           written_valid,
  input  logic [CTX_BITS-1:0]            written_id,
  output logic                           read_valid,
  output logic [CTX_BITS-1:0]            read_id,
  input  logic                           read_grant,
  input  context_t                       read_context,
  input  region_t                        region,
  output logic                           axi_arvalid,
  input  logic                           axi_arready,
  output logic [39:0]                    axi_araddr,
  output logic [5:0]                     axi_arid,
  input  logic                           axi_rvalid,
  output logic                           axi_rready,
  input  logic [255:0]                   axi_rdata,
  input  logic [5:0]                     axi_rid,
  input  logic [1:0]                     axi_rresp,
  input  logic                           axi_rlast,
  output logic                           return_valid,
  output logic [CTX_BITS-1:0]            return_id,
  output logic [BUF_BITS-1:0]            return_buffer,
  input  logic                           return_ready,
  input  logic [LANES-1:0]               lane_valid,
  input  logic [LANES-1:0][BUF_BITS-1:0] lane_buffer,
  output logic                           out_valid,
  output logic [LANES-1:0]               out_lane,
  output logic                           out_error,
  output logic [255:0]                   out_data,
  output logic [COUNT_BITS-1:0]          stale_count,
  output logic [COUNT_BITS-1:0]          bus_error_count
);

  // pending reads, lowest context first
  logic [CONTEXTS-1:0] pending;
  logic [CONTEXTS-1:0] pending_set;
  logic [CONTEXTS-1:0] pending_clear;
  logic                pending_any;
  logic [CTX_BITS-1:0] pending_first;
  logic                select_valid;
  logic [CTX_BITS-1:0] select_id;
  logic                select_load;
  logic                read_taken;

  // lowest pending context in two levels of eight, to keep the search shallow
  logic [7:0] group_any;
  logic [2:0] group_first;
  logic [7:0] group_bits;
  logic [2:0] member_first;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |pending[8*g +: 8];
    end
    group_first = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first = 3'(g);
      end
    end
    group_bits = pending[8*group_first +: 8];
    member_first = '0;
    for (int m = 7; m >= 0; m--) begin
      if (group_bits[m]) begin
        member_first = 3'(m);
      end
    end
  end

  assign pending_first = {group_first, member_first};

  assign pending_any = |pending;
  assign read_taken = read_valid && read_grant;
  assign select_load = pending_any && (!select_valid || read_taken);

  always_comb begin
    pending_set = '0;
    pending_clear = '0;
    pending_set[written_id] = written_valid;
    pending_clear[pending_first] = select_load;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      select_valid <= 1'b0;
      select_id <= '0;
    end else begin
      pending <= (pending | pending_set) & ~pending_clear;
      if (select_load) begin
        select_valid <= 1'b1;
        select_id <= pending_first;
      end else if (read_taken) begin
        select_valid <= 1'b0;
      end
    end
  end

  // address queue: the AR register and one spare behind it
  // A store read is asked for only while the AR register, the spare and the read already granted
  // hold fewer than two addresses, so the context that arrives the cycle after a grant always finds
  // room without looking at axi_arready.
  logic                    context_arriving;
  logic [CTX_BITS-1:0]     arriving_id;
  logic [39:0]             arriving_address;
  logic                    spare_valid;
  logic [CTX_BITS-1:0]     spare_id;
  logic [39:0]             spare_address;
  logic                    address_taken;
  logic                    address_open;
  logic [1:0]              address_count;
  logic                    address_valid;

  // The port follows the unit's reset copy at once, so that it is quiet from the second cycle of
  // a core reset, when the registers behind it have not cleared yet.
  assign axi_arvalid = address_valid && !reset;

  assign address_count = 2'(address_valid) + 2'(spare_valid) + 2'(context_arriving);
  assign read_valid = select_valid && address_count < 2'd2;
  assign read_id = select_id;
  assign arriving_address = {region.axi_high, read_context.line, 5'b00000};
  assign address_taken = axi_arvalid && axi_arready;
  assign address_open = !axi_arvalid || axi_arready;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_arriving <= 1'b0;
      arriving_id <= '0;
    end else begin
      context_arriving <= read_taken;
      if (read_taken) begin
        arriving_id <= read_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (address_open) begin
      address_valid <= spare_valid || context_arriving;
      spare_valid <= spare_valid && context_arriving;
    end else begin
      spare_valid <= spare_valid || context_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_araddr <= '0;
      axi_arid <= '0;
    end else if (address_open && spare_valid) begin
      axi_araddr <= spare_address;
      axi_arid <= spare_id;
    end else if (address_open && context_arriving) begin
      axi_araddr <= arriving_address;
      axi_arid <= arriving_id;
    end
  end

  always_ff @(posedge clk) begin
    if (context_arriving && (spare_valid || !address_open)) begin
      spare_address <= arriving_address;
      spare_id <= arriving_id;
    end
  end

  // read data beats
  // Every R channel input is registered first, because the fabric leaves only 45% of the cycle.
  // The rid is looked up in the outstanding vector from that register, and the beat is written
  // into the lowest free entry, which only a beat with a read outstanding marks full.
  logic [CONTEXTS-1:0]                     outstanding;
  logic [CONTEXTS-1:0]                     outstanding_set;
  logic [CONTEXTS-1:0]                     outstanding_clear;
  logic                                    beat;
  logic                                    beat_seen;
  logic [CTX_BITS-1:0]                     beat_id;
  logic                                    beat_error;
  logic [255:0]                            beat_data;
  logic                                    beat_known;
  logic                                    beat_stale;
  logic [FETCH_ENTRIES-1:0]                full;
  logic [FETCH_ENTRIES-1:0]                full_next;
  logic [FETCH_ENTRIES-1:0]                fill;
  logic [FETCH_ENTRIES-1:0]                leave;
  logic [FETCH_ENTRIES-1:0]                write_entry;
  logic [BUF_BITS-1:0]                     free_first;
  logic [BUF_BITS:0]                       free_count;
  logic [FETCH_ENTRIES-1:0][255:0]         entry_data;
  logic [FETCH_ENTRIES-1:0]                entry_error;
  logic [FETCH_ENTRIES-1:0][CTX_BITS-1:0]  entry_id;

  logic read_open;

  assign axi_rready = read_open && !reset;
  assign beat = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_seen <= 1'b0;
      beat_id <= '0;
      beat_error <= 1'b0;
    end else begin
      beat_seen <= beat;
      beat_id <= axi_rid;
      beat_error <= axi_rresp != 2'b00 || !axi_rlast;
    end
  end

  logic beat_clk;

  art_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat || reset),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= axi_rdata;
  end

  assign beat_known = beat_seen && outstanding[beat_id];
  assign beat_stale = beat_seen && !outstanding[beat_id];

  always_comb begin
    free_first = '0;
    for (int e = FETCH_ENTRIES - 1; e >= 0; e--) begin
      if (!full[e]) begin
        free_first = BUF_BITS'(e);
      end
    end
  end

  always_comb begin
    outstanding_set = '0;
    outstanding_clear = '0;
    write_entry = '0;
    fill = '0;
    outstanding_set[axi_arid] = address_taken;
    outstanding_clear[beat_id] = beat_known;
    write_entry[free_first] = beat_seen;
    fill[free_first] = beat_known;
  end

  assign full_next = (full | fill) & ~leave;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < FETCH_ENTRIES; e++) begin
      free_count = free_count + (BUF_BITS+1)'(!full_next[e]);
    end
  end

  // a beat taken now still needs an entry next cycle, so it counts against the free entries
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      full <= '0;
      read_open <= 1'b0;
    end else begin
      outstanding <= (outstanding | outstanding_set) & ~outstanding_clear;
      full <= full_next;
      read_open <= free_count > (BUF_BITS+1)'(beat);
    end
  end

  // line buffer, one clock gate per entry
  for (genvar e = 0; e < FETCH_ENTRIES; e++) begin : g_entry
    logic entry_clk;

    art_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry[e] || reset),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[e] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_error <= '0;
      entry_id <= '0;
    end else begin
      for (int e = 0; e < FETCH_ENTRIES; e++) begin
        if (fill[e]) begin
          entry_error[e] <= beat_error;
          entry_id[e] <= beat_id;
        end
      end
    end
  end

  // returned lines to the scheduler, in arrival order
  logic [FETCH_ENTRIES-1:0][BUF_BITS-1:0] announce;
  logic [BUF_BITS-1:0]                    announce_head;
  logic [BUF_BITS-1:0]                    announce_tail;
  logic [BUF_BITS:0]                      announce_count;
  logic                                   announce_pop;

  assign announce_pop = return_valid && return_ready;
  assign return_valid = announce_count != '0;
  assign return_buffer = announce[announce_head];
  assign return_id = entry_id[return_buffer];

  always_ff @(posedge clk) begin
    if (reset) begin
      announce_head <= '0;
      announce_tail <= '0;
      announce_count <= '0;
    end else begin
      if (beat_known) begin
        announce_tail <= announce_tail + 1'b1;
      end
      if (announce_pop) begin
        announce_head <= announce_head + 1'b1;
      end
      announce_count <= announce_count + (BUF_BITS+1)'(beat_known) - (BUF_BITS+1)'(announce_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      announce <= '0;
    end else if (beat_known) begin
      announce[announce_tail] <= free_first;
    end
  end

  // lane reads: request register, two stations, output register
  // Lanes are served one per cycle. If two ask in one cycle the lowest-numbered lane is served, the
  // others get no line, and an entry that only they asked for stays full.
  logic [LANES-1:0]    lane_first;
  logic [BUF_BITS-1:0] asked_entry;
  logic                asked;
  logic [2:0]          stage_valid;
  logic [2:0][LANES-1:0]    stage_lane;
  logic [2:0][BUF_BITS-1:0] stage_entry;
  logic [FETCH_ENTRIES-1:0] read_entry;
  logic [255:0]        read_data;
  logic                read_error;

  always_comb begin
    lane_first = '0;
    asked_entry = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_valid[l]) begin
        lane_first = '0;
        lane_first[l] = 1'b1;
        asked_entry = lane_buffer[l];
      end
    end
  end

  assign asked = |lane_valid && full[asked_entry];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_lane <= '0;
      stage_entry <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], asked};
      stage_lane <= {stage_lane[1:0], lane_first};
      stage_entry <= {stage_entry[1:0], asked_entry};
    end
  end

  always_comb begin
    read_entry = '0;
    read_entry[stage_entry[2]] = stage_valid[2];
    read_data = '0;
    read_error = 1'b0;
    for (int e = 0; e < FETCH_ENTRIES; e++) begin
      read_data = read_data | (entry_data[e] & {256{read_entry[e]}});
      read_error = read_error | (entry_error[e] & read_entry[e]);
    end
  end

  assign leave = read_entry;

  // the data register loads zero when idle, so out_data is zero whenever out_valid is low
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_lane <= '0;
      out_error <= 1'b0;
    end else begin
      out_valid <= stage_valid[2];
      out_lane <= stage_lane[2] & {LANES{stage_valid[2]}};
      out_error <= read_error;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= read_data;
  end

  // error counters, saturating
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_count <= '0;
      bus_error_count <= '0;
    end else begin
      if (beat_stale && !(&stale_count)) begin
        stale_count <= stale_count + 1'b1;
      end
      if (beat_known && beat_error && !(&bus_error_count)) begin
        bus_error_count <= bus_error_count + 1'b1;
      end
    end
  end

endmodule
