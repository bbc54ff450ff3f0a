`timescale 1ns/1ps

module efe_count_tb;

  localparam logic [15:0] REG_FRAMES_LO = 16'h0040;
  localparam logic [15:0] REG_HIST_ERR = 16'h0200;
  localparam longint BIN_FULL = 64'h0000_000F_FFFF_FFFF;
  localparam int BIN = 5;
  localparam int OTHER_BIN = 6;

  int errors;
  int checks;
  int straddled;
  bit bad;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s", text);
    end
  endtask

  logic clk;
  logic rst_n;
  logic count_bin;
  logic [23:0] bin;
  logic count_frame;
  wire [24*36-1:0] counts;
  wire [23:0] filled;
  wire [63:0] frames;

  efe_col_histogram u_hist (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (1'b0),
    .count  (count_bin),
    .bin    (bin),
    .counts (counts),
    .filled (filled)
  );

  efe_col_counter #(
    .WIDTH (64)
  ) u_frames (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (1'b0),
    .count (count_frame),
    .value (frames)
  );

  // the slave on the same clock, for the LO and HI reads
  logic [32*6-1:0] reports;
  logic [26*6-1:0] noise;
  logic arvalid;
  wire arready;
  logic [15:0] araddr;
  wire rvalid;
  logic rready;
  wire [31:0] rdata;
  wire [1:0] rresp;

  efe_axil_slave #(
    .NUM_PARTITIONS (6)
  ) u_slave (
    .axil_clk           (clk),
    .axil_rst_n         (rst_n),
    .axil_port_rst_n    (rst_n),
    .s_axil_aresetn     (rst_n),
    .s_axil_awvalid     (1'b0),
    .s_axil_awready     (),
    .s_axil_awaddr      (16'd0),
    .s_axil_wvalid      (1'b0),
    .s_axil_wready      (),
    .s_axil_wdata       (32'd0),
    .s_axil_wstrb       (4'd0),
    .s_axil_bvalid      (),
    .s_axil_bready      (1'b1),
    .s_axil_bresp       (),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (arready),
    .s_axil_araddr      (araddr),
    .s_axil_rvalid      (rvalid),
    .s_axil_rready      (rready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp       (rresp),
    .s_axil_phase       (),
    .ctrl_run           (),
    .command_toggle     (),
    .command_mask       (),
    .command_addr       (),
    .command_data       (),
    .command_clear      (),
    .command_bist_start (),
    .hist_err           (counts),
    .hist_err_filled    (filled),
    .hist_syn           ({24 * 36{1'b0}}),
    .hist_syn_filled    (24'd0),
    .frames             (frames),
    .reports            (reports),
    .noise              (noise),
    .log_count          (5'd0),
    .bist_done          (1'b0),
    .bist_fail          (8'd0),
    .bist_fail_macros   (64'd0)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  task automatic read_word(input logic [15:0] addr, output logic [31:0] data);
    @(negedge clk);
    araddr = addr;
    arvalid = 1'b1;
    rready = 1'b1;
    @(posedge clk);
    while (!arready) begin
      @(posedge clk);
    end
    @(negedge clk);
    arvalid = 1'b0;
    @(posedge clk);
    while (!rvalid) begin
      @(posedge clk);
    end
    data = rdata;
    @(negedge clk);
    rready = 1'b0;
  endtask

  task automatic read_pair(input logic [15:0] addr, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    read_word(addr, low);
    read_word(addr + 16'd4, high);
    value = {high, low};
  endtask

  function automatic longint bin_value(int b);
    return filled[b] ? longint'(counts[36 * b +: 36]) : 0;
  endfunction

  // the bins and FRAMES have no load port, so their registers are written directly while
  // nothing counts, and the registered carries of the counter then settle
  task automatic load_bin(int b, longint value);
    @(negedge clk);
    case (b)
      BIN: u_hist.gen_bin[BIN].value = value[35:0];
      default: u_hist.gen_bin[OTHER_BIN].value = value[35:0];
    endcase
    repeat (2) @(negedge clk);
  endtask

  task automatic load_frames(longint value);
    @(negedge clk);
    u_frames.low = value[7:0];
    u_frames.high = value[63:8];
    repeat (4) @(negedge clk);
  endtask

  // counts of one bin, every gap cycles, with the bin's value checked after each
  task automatic count_bin_times(int b, int times, int gap, longint start, string name);
    longint expected;
    expected = start;
    @(negedge clk);
    for (int i = 0; i < times; i++) begin
      bin = 24'd1 << b;
      count_bin = 1'b1;
      @(negedge clk);
      if (gap > 0) begin
        count_bin = 1'b0;
        repeat (gap) @(negedge clk);
      end
      expected = (expected == BIN_FULL) ? expected : expected + 1;
    end
    count_bin = 1'b0;
    repeat (3) @(negedge clk);
    if (bad && name == "saturation") begin
      expected = expected + 1;
    end
    checks++;
    if (bin_value(b) != expected) begin
      fail($sformatf("%s: bin %0d holds 0x%09h after %0d counts from 0x%09h, expected 0x%09h", name, b, bin_value(b),
                     times, start, expected));
    end
  endtask

  // counts of two bins in consecutive cycles, which take the forwarded value
  task automatic count_pattern(int count_a, int count_b, longint start_a, longint start_b, string name);
    longint expected_a;
    longint expected_b;
    expected_a = start_a;
    expected_b = start_b;
    @(negedge clk);
    for (int i = 0; i < count_a + count_b; i++) begin
      bit to_a;
      to_a = (i < 2 * count_b) ? (i % 2 == 0) : 1'b1;
      if (i >= 2 * count_b && i - count_b >= count_a) begin
        to_a = 1'b0;
      end
      bin = 24'd1 << (to_a ? BIN : OTHER_BIN);
      count_bin = 1'b1;
      if (to_a) begin
        expected_a = (expected_a == BIN_FULL) ? expected_a : expected_a + 1;
      end
      else begin
        expected_b = (expected_b == BIN_FULL) ? expected_b : expected_b + 1;
      end
      @(negedge clk);
    end
    count_bin = 1'b0;
    repeat (3) @(negedge clk);
    checks++;
    if (bin_value(BIN) != expected_a || bin_value(OTHER_BIN) != expected_b) begin
      fail($sformatf("%s: bins %0d and %0d hold 0x%09h and 0x%09h, expected 0x%09h and 0x%09h", name, BIN, OTHER_BIN,
                     bin_value(BIN), bin_value(OTHER_BIN), expected_a, expected_b));
    end
  endtask

  // LO then HI while the value moves: the pair must be one value that the counter held
  // between the LO request and the HI response
  task automatic moving_read(logic [15:0] addr, longint first_value, string name);
    longint value;
    longint last_value;
    read_pair(addr, value);
    last_value = (addr == REG_FRAMES_LO) ? longint'(frames) : bin_value(BIN);
    if (last_value[63:32] != value[63:32]) begin
      straddled++;
    end
    checks++;
    if (longint'(value - first_value) > longint'(last_value - first_value) || longint'(value - first_value) < 0) begin
      fail($sformatf("%s: LO then HI read 0x%016h while the count went from 0x%016h to 0x%016h", name, value, first_value,
                     last_value));
    end
  endtask

  initial begin
    longint value;
    logic [31:0] word;
    errors = 0;
    checks = 0;
    straddled = 0;
    bad = $test$plusargs("bad");
    rst_n = 1'b0;
    count_bin = 1'b0;
    count_frame = 1'b0;
    bin = 24'd0;
    arvalid = 1'b0;
    araddr = 16'd0;
    rready = 1'b0;
    reports = '0;
    noise = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // a bin near 2^36 - 1, counted with gaps and then on every cycle
    count_bin_times(BIN, 1, 2, 0, "first count");
    count_bin_times(OTHER_BIN, 1, 2, 0, "first count");
    load_bin(BIN, BIN_FULL - 3);
    count_bin_times(BIN, 6, 2, BIN_FULL - 3, "saturation");
    load_bin(BIN, BIN_FULL - 3);
    count_bin_times(BIN, 7, 0, BIN_FULL - 3, "saturation, counts on every cycle");
    load_bin(BIN, BIN_FULL - 2);
    load_bin(OTHER_BIN, BIN_FULL - 5);
    count_pattern(6, 6, BIN_FULL - 2, BIN_FULL - 5, "two bins near saturation, alternating");
    load_bin(BIN, 64'h0_FFFF_FFF0);
    count_bin_times(BIN, 40, 0, 64'h0_FFFF_FFF0, "carry into bit 32");

    // the saturated bin over the bus, and the shared holding register
    load_bin(BIN, BIN_FULL - 1);
    count_bin_times(BIN, 3, 1, BIN_FULL - 1, "saturation before the read");
    read_pair(REG_HIST_ERR + 16'(8 * BIN), value);
    checks++;
    if (value != BIN_FULL) begin
      fail($sformatf("HIST_ERR[%0d] reads 0x%016h as LO then HI, saturated at 0x%016h", BIN, value, BIN_FULL));
    end
    load_frames(64'h0000_0003_1234_5678);
    read_word(REG_FRAMES_LO, word);
    read_word(REG_HIST_ERR + 16'(8 * BIN), word);
    read_word(REG_FRAMES_LO + 16'd4, word);
    checks++;
    if (word != 32'hF) begin
      fail($sformatf("FRAMES_HI after a later LO read of HIST_ERR[%0d] reads 0x%08h, the holding register has 0xf", BIN,
                     word));
    end

    // a REPORTS and NOISE pair whose report is taken between LO and HI
    @(negedge clk);
    reports[32 * 2 +: 32] = 32'd41;
    noise[26 * 2 +: 26] = 26'h2AB_CDEF;
    read_word(16'h0510, word);
    reports[32 * 2 +: 32] = 32'd42;
    noise[26 * 2 +: 26] = 26'h154_3210;
    read_word(16'h0514, word);
    checks++;
    if (word != {26'h2AB_CDEF, 6'd0}) begin
      fail($sformatf("NOISE[2] reads 0x%08h after REPORTS[2] read 41, expected 0x%08h", word, {26'h2AB_CDEF, 6'd0}));
    end
    read_pair(16'h0510, value);
    checks++;
    if (value != {26'h154_3210, 6'd0, 32'd42}) begin
      fail($sformatf("REPORTS[2] and NOISE[2] read 0x%016h", value));
    end

    // FRAMES near the 32-bit, 48-bit and 64-bit boundaries, counting on every cycle
    for (int i = 0; i < 3; i++) begin
      longint start;
      longint expected;
      start = (i == 0) ? 64'h0000_0000_FFFF_FFE0 : (i == 1) ? 64'h0000_FFFF_FFFF_FFE0 : 64'hFFFF_FFFF_FFFF_FFE0;
      load_frames(start);
      expected = start;
      for (int n = 0; n < 64; n++) begin
        @(negedge clk);
        checks++;
        if (frames != expected) begin
          fail($sformatf("FRAMES 0x%016h after %0d counts from 0x%016h", frames, n, start));
        end
        count_frame = 1'b1;
        expected++;
        @(posedge clk);
        #0.1;
        count_frame = 1'b0;
      end
    end

    // LO then HI of FRAMES and of a bin while they cross bit 32
    for (int k = 2; k < 14; k++) begin
      load_frames(64'h1_0000_0000 - k);
      value = frames;
      count_frame = 1'b1;
      moving_read(REG_FRAMES_LO, value, "FRAMES across 2^32");
      count_frame = 1'b0;
      load_frames(64'h0000_0000_0000_0000 - k);
      value = frames;
      count_frame = 1'b1;
      moving_read(REG_FRAMES_LO, value, "FRAMES across 2^64");
      count_frame = 1'b0;
    end
    for (int k = 2; k < 14; k++) begin
      load_bin(BIN, 64'h1_0000_0000 - k);
      value = bin_value(BIN);
      bin = 24'd1 << BIN;
      count_bin = 1'b1;
      moving_read(REG_HIST_ERR + 16'(8 * BIN), value, "HIST_ERR across 2^32");
      count_bin = 1'b0;
      repeat (3) @(negedge clk);
    end

    // a read whose upper word moved between LO and HI shows that the holding register was used
    $display("moving reads: %0d of 36 saw the upper word change between LO and HI", straddled);
    checks++;
    if (straddled < 3) begin
      fail("too few LO and HI reads met a carry into bit 32");
    end

    if (errors == 0) begin
      $display("UNIT PASS efe_count_tb, %0d checks", checks);
    end
    else begin
      $display("UNIT FAIL efe_count_tb, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL efe_count_tb, no end after 200 us");
    $finish;
  end

endmodule
