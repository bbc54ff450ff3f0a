`timescale 1ns/1ps

module efe_four_state_tb;

  logic clk;
  logic rst_n;
  logic s_axil_aresetn;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic s_axil_wvalid;
  wire s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  wire s_axil_bvalid;
  logic s_axil_bready;
  wire [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  wire s_axil_arready;
  logic [15:0] s_axil_araddr;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_phase;
  wire axil_clk_out;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [3:0] scan_out;
  wire bist_done;
  wire [7:0] bist_fail;

  efe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_phase(s_axil_phase),
    .axil_clk_out(axil_clk_out),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .bist_mode(1'b0),
    .scan_clk(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // The divider has no reset, so it gets its power-up value, 0 or 1, before the first
  // core edge; left unknown it would stay unknown. In a netlist it is a flop whose state
  // holds the inverse, named by DIVIDER_QN.
  int divider_start;

  initial begin
    if (!$value$plusargs("divider=%d", divider_start)) divider_start = 0;
`ifdef DIVIDER_QN
    `DIVIDER_QN = ~divider_start[0];
`else
    dut.u_clock_gen.axil_divider = divider_start[0];
`endif
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end


  // control outputs at every core edge once both resets are released; data only where valid
  logic checking;
  int unknown;
  int cycles;
  string first;

  // every axil_clk_out period is two core periods, resets included
  real forward_edge;
  int bad_periods;

  initial begin
    forward_edge = -1.0;
    bad_periods = 0;
  end

  always @(posedge axil_clk_out) begin
    if (forward_edge >= 0.0 && ($realtime - forward_edge > 2.001 || $realtime - forward_edge < 1.999)) begin
      bad_periods++;
      if (first == "") begin
        first = $sformatf("axil_clk_out period %0.3f ns at %0.1f ns", $realtime - forward_edge, $realtime);
      end
    end
    forward_edge = $realtime;
  end

  task automatic judge(input string name, input logic [63:0] value, input int width);
    bit known;
    string bits;
    known = 1'b1;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) known = 1'b0;
    end
    if (!known) begin
      unknown++;
      if (first == "") begin
        bits = $sformatf("%b", value);
        first = $sformatf("%s = %s at %0.1f ns", name, bits.substr(64 - width, 63), $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      judge("s_axil_awready", s_axil_awready, 1);
      judge("s_axil_wready", s_axil_wready, 1);
      judge("s_axil_bvalid", s_axil_bvalid, 1);
      judge("s_axil_bresp", s_axil_bresp, 2);
      judge("s_axil_arready", s_axil_arready, 1);
      judge("s_axil_rvalid", s_axil_rvalid, 1);
      judge("s_axil_rresp", s_axil_rresp, 2);
      judge("s_axil_phase", s_axil_phase, 1);
      judge("axil_clk_out", axil_clk_out, 1);
      judge("m_axis_tvalid", m_axis_tvalid, 1);
      judge("m_axis_tlast", m_axis_tlast, 1);
      judge("bist_done", bist_done, 1);
      judge("bist_fail", bist_fail, 8);
      judge("scan_out", scan_out, 4);
      if (s_axil_rvalid === 1'b1) begin
        judge("s_axil_rdata", s_axil_rdata, 32);
      end
      if (m_axis_tvalid === 1'b1) begin
        judge("m_axis_tdata", m_axis_tdata, 64);
      end
    end
  end

  // register traffic on the forwarded AXI4-Lite clock
  task automatic axil_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge axil_clk_out);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(posedge axil_clk_out); while (s_axil_arready !== 1'b1);
    @(negedge axil_clk_out);
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(negedge axil_clk_out);
    data = s_axil_rdata;
    @(negedge axil_clk_out);
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge axil_clk_out);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    fork
      begin
        do @(posedge axil_clk_out); while (s_axil_awready !== 1'b1);
        @(negedge axil_clk_out);
        s_axil_awvalid = 1'b0;
      end
      begin
        do @(posedge axil_clk_out); while (s_axil_wready !== 1'b1);
        @(negedge axil_clk_out);
        s_axil_wvalid = 1'b0;
      end
    join
    while (s_axil_bvalid !== 1'b1) @(negedge axil_clk_out);
    @(negedge axil_clk_out);
    s_axil_bready = 1'b0;
  endtask

  int reset_cycles;
  int run_cycles;
  logic [31:0] data;

  // a slave that stops answering ends the run
  initial begin
    #20000;
    $display("FOUR STATE FAIL no end after 20000 ns, %0d cycles checked", cycles);
    $finish;
  end

  initial begin
    checking = 1'b0;
    unknown = 0;
    cycles = 0;
    first = "";
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 16'd0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 16'd0;
    s_axil_rready = 1'b0;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 16;
    if (!$value$plusargs("run_cycles=%d", run_cycles)) run_cycles = 400;

    // both resets, then released together
    repeat (reset_cycles) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    checking = 1'b1;

    // reads of the identification and status registers, a started run, then status polls
    repeat (8) @(posedge clk);
    axil_read(16'h0000, data);
    if (data !== 32'h45464531) begin
      unknown++;
      first = $sformatf("ID reads %h", data);
    end
    axil_read(16'h0004, data);
    axil_read(16'h000C, data);
    axil_read(16'h0018, data);
    axil_read(16'h0024, data);
    axil_read(16'h0040, data);
    axil_read(16'h0200, data);
    axil_write(16'h0008, 32'd3);
    while (cycles < run_cycles) begin
      axil_read(16'h000C, data);
      axil_read(16'h0040, data);
    end

    if (unknown == 0 && bad_periods == 0) begin
      $display("FOUR STATE PASS %0d cycles after reset, no unknown control output, every axil_clk_out period 2.0 ns (divider from %0d)",
               cycles, divider_start);
    end else begin
      $display("FOUR STATE FAIL %0d unknown samples in %0d cycles after reset, %0d axil_clk_out periods not 2.0 ns, first %s (divider from %0d)",
               unknown, cycles, bad_periods, first, divider_start);
    end
    $finish;
  end

endmodule
