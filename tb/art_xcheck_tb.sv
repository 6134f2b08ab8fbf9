`timescale 1ns/1ps

module art_xcheck_tb;

  // minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 8;

  int check_cycles = 600;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5555 clk = ~clk;

  // the ring clock is asynchronous, so it starts at an odd phase
  initial begin
    #3.317;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // idle inputs: no lookups, writes, read data or ring bytes, and a host and fabric ready to take
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire          lookup_ready;
  wire          result_valid;
  wire [7:0]    result_tag;
  wire [1:0]    result_status;
  wire [37:0]   result_value;
  wire          node_wr_ready;
  wire          axi_arvalid;
  wire [39:0]   axi_araddr;
  wire [5:0]    axi_arid;
  wire          axi_rready;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;
  wire [15:0]   scan_out;
`ifdef RING_IN_READY
  wire          ring_in_ready;
`endif

  art_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (1'b0),
    .lookup_ready   (lookup_ready),
    .lookup_key     (128'd0),
    .lookup_tag     (8'd0),
    .result_valid   (result_valid),
    .result_ready   (1'b1),
    .result_tag     (result_tag),
    .result_status  (result_status),
    .result_value   (result_value),
    .node_wr_valid  (1'b0),
    .node_wr_ready  (node_wr_ready),
    .node_wr_addr   (11'd0),
    .node_wr_data   (256'd0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (256'd0),
    .axi_rid        (6'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
`ifdef RING_IN_READY
    .ring_in_ready  (ring_in_ready),
`endif
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // resets, released at a falling edge after the given count of rising edges
  int core_cycle = 0;
  int ring_cycle = 0;
  logic core_released = 1'b0;
  logic ring_released = 1'b0;

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  always @(negedge clk)
    if (core_cycle == CORE_RESET_CYCLES) begin
      rst_n <= 1'b1;
      core_released <= 1'b1;
    end

  always @(negedge ring_clk)
    if (ring_cycle == RING_RESET_CYCLES) begin
      ring_rst_n <= 1'b1;
      ring_released <= 1'b1;
    end

  // checks at the falling edges, where zero-delay outputs have settled
  localparam int CORE_OUTPUTS = 5;
  wire [CORE_OUTPUTS-1:0] core_controls = {lookup_ready, result_valid, node_wr_ready, axi_arvalid, axi_rready};
`ifdef RING_IN_READY
  wire [1:0] ring_controls = {ring_in_ready, ring_out_valid};
`else
  wire [1:0] ring_controls = {1'b0, ring_out_valid};
`endif

  int core_checked = 0;
  int ring_checked = 0;
  int last_unknown_core = -1;
  int last_unknown_ring = -1;
  int ready_cycle = -1;
  int errors = 0;

  function automatic string control_name(input int index);
    case (index)
      0: return "axi_rready";
      1: return "axi_arvalid";
      2: return "node_wr_ready";
      3: return "result_valid";
      4: return "lookup_ready";
      5: return "ring_out_valid";
      default: return "ring_in_ready";
    endcase
  endfunction

  function automatic void report_unknown(input int index, input logic value, input int cycle, input string clock);
    if (errors < 10)
      $display("XCHECK FAIL %s is %b in %s cycle %0d after its reset ended", control_name(index), value, clock, cycle);
    errors++;
  endfunction

  always @(negedge clk) begin
    if ($isunknown(core_controls))
      last_unknown_core = core_cycle;
    if (core_released) begin
      for (int i = 0; i < CORE_OUTPUTS; i++)
        if ($isunknown(core_controls[i]))
          report_unknown(i, core_controls[i], core_checked, "clk");
      if (ready_cycle < 0 && lookup_ready === 1'b1)
        ready_cycle = core_checked;
      core_checked++;
    end
  end

  always @(negedge ring_clk) begin
    if ($isunknown(ring_controls))
      last_unknown_ring = ring_cycle;
    if (ring_released) begin
      for (int i = 0; i < 2; i++)
        if ($isunknown(ring_controls[i]))
          report_unknown(CORE_OUTPUTS + i, ring_controls[i], ring_checked, "ring_clk");
      ring_checked++;
    end
  end

  // verdict
  initial begin
    void'($value$plusargs("cycles=%d", check_cycles));
    wait (core_checked == check_cycles);
    $display("XCHECK figure checked_clk_cycles %0d", core_checked);
    $display("XCHECK figure checked_ring_clk_cycles %0d", ring_checked);
    $display("XCHECK figure core_known_from_cycle %0d", last_unknown_core + 1);
    $display("XCHECK figure ring_known_from_cycle %0d", last_unknown_ring + 1);
    $display("XCHECK figure lookup_ready_rise_cycle %0d", ready_cycle);
    $display("XCHECK figure unknown_samples %0d", errors);
    $display("XCHECK values lookup_ready %b result_valid %b node_wr_ready %b axi_arvalid %b axi_rready %b ring_out_valid %b",
             lookup_ready, result_valid, node_wr_ready, axi_arvalid, axi_rready, ring_out_valid);
    if (errors == 0 && ring_checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown samples", errors);
    $finish;
  end

endmodule
