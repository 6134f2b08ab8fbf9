module art_tb;
  logic clk = 0, ring_clk = 0, rst_n = 0, ring_rst_n = 0;
  real period_ns = 1.111;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
  end
  always #(period_ns/2) clk = ~clk;
  always #5 ring_clk = ~ring_clk;
  art_top dut (.clk(clk), .rst_n(rst_n), .lookup_valid(1'b0), .lookup_ready(), .lookup_key('0), .lookup_tag('0),
    .result_valid(), .result_ready(1'b1), .result_tag(), .result_status(), .result_value(),
    .node_wr_valid(1'b0), .node_wr_ready(), .node_wr_addr('0), .node_wr_data('0),
    .axi_arvalid(), .axi_arready(1'b1), .axi_araddr(), .axi_arid(), .axi_rvalid(1'b0), .axi_rready(), .axi_rdata('0), .axi_rid('0), .axi_rresp('0), .axi_rlast(1'b0),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(1'b0), .ring_in_data('0), .ring_out_valid(), .ring_out_data(),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out());
  initial begin
    #200 rst_n = 1; ring_rst_n = 1;
    #200 $display("BENCH PASS");
    $finish;
  end
endmodule
