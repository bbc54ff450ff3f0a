`timescale 1ns/1ps

module efe_scan_partition_tb;

  localparam real HALF_PERIOD = 5.0;

  logic clk;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  efe_partition dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_wr(1'b0),
    .cfg_addr(6'd0),
    .cfg_wdata(32'd0),
    .ctl_run(1'b0),
    .rpt_start(),
    .rpt_valid(),
    .rpt_data(),
    .rpt_ready(1'b0),
    .bist_mode(1'b0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift: a new bit on every chain before each rising edge, scan_out sampled just before it
  logic [3:0] pattern [0:262143];
  string pattern_file;
  string sample_file;
  int cycles;
  int samples;

  initial begin
    clk = 1'b0;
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
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
    end
    $fclose(samples);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
