`timescale 1ns/1ps

module efe_scan_top_tb;

  localparam real HALF_PERIOD = 5.0;

  logic scan_clk;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  // every other input held inactive by the tester; the core clock stays low
  efe_top dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .s_axil_aresetn(1'b1),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr(16'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr(16'd0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_phase(),
    .axil_clk_out(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .bist_mode(1'b0),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(),
    .bist_fail()
  );

  // shift: a new bit on every chain before each rising edge, scan_out sampled just before it
  logic [3:0] pattern [0:262143];
  string pattern_file;
  string sample_file;
  int cycles;
  int samples;

  initial begin
    scan_clk = 1'b0;
    scan_in = 4'd0;
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing plusargs");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    samples = $fopen(sample_file, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD);
      $fwrite(samples, "%h\n", scan_out);
      scan_clk = 1'b1;
      #(HALF_PERIOD);
      scan_clk = 1'b0;
    end
    $fclose(samples);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
