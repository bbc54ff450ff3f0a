`timescale 1ns/1ps

module efe_tb;

  import efe_tb_pkg::*;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_LLR_OFFSET = 16'h0010;
  localparam logic [15:0] REG_LLR_GAIN = 16'h0014;
  localparam logic [15:0] REG_ITER_LIMIT = 16'h0018;
  localparam logic [15:0] REG_BIST_CTRL = 16'h0020;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0024;
  localparam logic [15:0] REG_BIST_FAIL_LO = 16'h0028;
  localparam logic [15:0] REG_BIST_FAIL_HI = 16'h002C;
  localparam logic [15:0] REG_FRAMES_LO = 16'h0040;
  localparam logic [15:0] REG_FRAMES_HI = 16'h0044;
  localparam logic [15:0] REG_SEED = 16'h0100;
  localparam logic [15:0] REG_HIST_ERR = 16'h0200;
  localparam logic [15:0] REG_HIST_SYN = 16'h0300;
  localparam logic [15:0] REG_NOISE = 16'h0500;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // pins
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
  logic m_axis_tready;
  logic test_mode;
  logic scan_en;
  logic bist_mode;
  logic scan_clk;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire bist_done;
  wire [7:0] bist_fail;

  wire aclk = axil_clk_out;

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
    .m_axis_tready(m_axis_tready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .scan_clk(scan_clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // core clock
  real period_ns;
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // cycle of the latest rising edge, from the time, so that no process races the counter
  function automatic longint now();
    return longint'($floor($realtime / period_ns - 0.49));
  endfunction

  // outputs as they stand between edges; every process reads these after an edge
  logic q_awready;
  logic q_wready;
  logic q_bvalid;
  logic [1:0] q_bresp;
  logic q_arready;
  logic q_rvalid;
  logic [31:0] q_rdata;
  logic [1:0] q_rresp;
  logic q_phase;
  logic q_tvalid;
  logic q_tlast;
  logic [63:0] q_tdata;

  always @(negedge clk) begin
    q_awready = s_axil_awready;
    q_wready = s_axil_wready;
    q_bvalid = s_axil_bvalid;
    q_bresp = s_axil_bresp;
    q_arready = s_axil_arready;
    q_rvalid = s_axil_rvalid;
    q_rdata = s_axil_rdata;
    q_rresp = s_axil_rresp;
    q_phase = s_axil_phase;
    q_tvalid = m_axis_tvalid;
    q_tlast = m_axis_tlast;
    q_tdata = m_axis_tdata;
  end

  // errors and the verdict
  scoreboard sb;
  string test;

  // one count of errors, kept by the scoreboard
  function automatic void error(string text);
    sb.error(text);
  endfunction

  task automatic finish_run();
    if (forward_bad > 0) begin
      $display("axil_clk_out: %0d periods other than two core periods", forward_bad);
    end
    if (s_axil_aresetn && (((aw_count < w_count) ? aw_count : w_count) > b_count || ar_count > r_count)) begin
      error($sformatf("AXI4-Lite accesses taken and never answered: %0d writes, %0d reads",
                      ((aw_count < w_count) ? aw_count : w_count) - b_count, ar_count - r_count));
    end
    if (sb.errors == 0) begin
      $display("test %s: %0d cycles", test, now());
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s (%0d errors)", sb.first_error, sb.errors);
    end
    $finish;
    forever @(negedge clk);
  endtask

  // $finish ends the run only once this process waits, so it waits at once
  task automatic abort(string text);
    $display("BENCH FAIL %s", text);
    $finish;
    forever @(negedge clk);
  endtask

  // watchdog, and a stop once errors pile up
  longint watchdog_cycles;
  always @(negedge clk) begin
    if (now() > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, now());
      $finish;
    end
    if (sb.errors >= 40) begin
      $display("BENCH FAIL %s (%0d errors, stopped)", sb.first_error, sb.errors);
      $finish;
    end
  end

  // bits of absent partitions stay 0 in every mode
  bit absent_fail_reported;
  always @(negedge clk) begin
    if (sb.parts != 0 && rst_n && (bist_fail >> sb.parts) != 8'd0 && !absent_fail_reported) begin
      error($sformatf("bist_fail 0x%02h has bits of absent partitions set, CONFIG gives %0d", bist_fail, sb.parts));
      absent_fail_reported = 1;
    end
  end

  // scenario files
  logic [31:0] cfg_file [52];
  logic [63:0] report_file [MAX_PARTS * MAXN];

  task automatic load_scenario(string name);
    string cfg_path;
    string report_path;
    int handle;
    int n;
    cfg_path = {"tests/cases/", name, ".cfg.hex"};
    report_path = {"tests/cases/", name, ".reports.hex"};
    handle = $fopen(cfg_path, "r");
    if (handle == 0) begin
      abort({"missing ", cfg_path});
    end
    $fclose(handle);
    handle = $fopen(report_path, "r");
    if (handle == 0) begin
      abort({"missing ", report_path});
    end
    $fclose(handle);
    for (int i = 0; i < 52; i++) begin
      cfg_file[i] = 32'd0;
    end
    $readmemh(cfg_path, cfg_file);
    n = int'(cfg_file[51]);
    if (n < 1 || n > MAXN) begin
      abort($sformatf("%s gives N = %0d, the bench takes 1 to %0d", cfg_path, n, MAXN));
    end
    for (int i = 0; i < MAX_PARTS * MAXN; i++) begin
      report_file[i] = 64'd0;
    end
    $readmemh(report_path, report_file, 0, MAX_PARTS * n - 1);
    sb.stage(name, report_path, cfg_file, report_file);
  endtask

  // stream monitor
  logic [63:0] head_beat;
  bit have_head;
  bit stream_known;
  logic last_tvalid;
  logic last_tready;
  logic last_tlast;
  logic [63:0] last_tdata;
  int reset_low_cycles;
  int stream_beats;
  bit tvalid_reset_reported;
  int phase_state;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
      if (reset_low_cycles >= 3 && q_tvalid && !tvalid_reset_reported) begin
        error("m_axis_tvalid is 1 while rst_n is low");
        tvalid_reset_reported = 1;
      end
      have_head = 0;
      stream_known = 0;
    end
    else begin
      reset_low_cycles = 0;
      tvalid_reset_reported = 0;
      sb.switch_if_due(now());
      if (phase_state != 2 && q_tvalid) begin
        error("m_axis_tvalid is 1 before the core reset has ended");
      end
      if (stream_known && last_tvalid && !last_tready) begin
        if (!q_tvalid || q_tdata != last_tdata || q_tlast != last_tlast) begin
          error($sformatf("stream beat changed without tready: was 0x%016h last %0d, now valid %0d 0x%016h last %0d",
                          last_tdata, last_tlast, q_tvalid, q_tdata, q_tlast));
        end
      end
      if (q_tvalid && m_axis_tready) begin
        stream_beats++;
        if (!have_head) begin
          if (q_tlast) begin
            error($sformatf("record head 0x%016h has tlast", q_tdata));
          end
          else begin
            head_beat = q_tdata;
            have_head = 1;
          end
        end
        else begin
          if (!q_tlast) begin
            error($sformatf("second beat 0x%016h of a record has no tlast", q_tdata));
          end
          sb.take_record(head_beat, q_tdata, now());
          have_head = 0;
        end
      end
      last_tvalid = q_tvalid;
      last_tready = m_axis_tready;
      last_tlast = q_tlast;
      last_tdata = q_tdata;
      stream_known = 1;
    end
  end

  // partition of the record at the head of the stream, -1 when there is none
  function automatic int head_partition();
    if (have_head) begin
      return int'(head_beat[62:60]);
    end
    if (q_tvalid) begin
      return int'(q_tdata[62:60]);
    end
    return -1;
  endfunction

  // AXI4-Lite monitor; an edge is named by its time
  logic phase_last;
  real phase_edge0_ns;
  real last_aedge_ns;
  int reset_edges;
  int high_edges;
  real reset_first_edge_ns;
  real refused_edge_ns;
  string refused_text;
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  int b_wait;
  int r_wait;
  bit hold_known;
  logic last_bvalid;
  logic last_bready;
  logic [1:0] last_bresp;
  logic last_rvalid;
  logic last_rready;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  logic last_aresetn;
  int axil_epoch;

  // edges counted from the fall of rst_n
  always @(negedge rst_n) begin
    reset_edges = 0;
    high_edges = 0;
    phase_state = 0;
    refused_edge_ns = -1.0;
  end

  always @(posedge aclk) begin
    bit any_handshake;
    string refused;
    any_handshake = (s_axil_awvalid && q_awready) || (s_axil_wvalid && q_wready) || (s_axil_arvalid && q_arready);
    if (reset_edges < 1000) begin
      reset_edges++;
    end
    if (reset_edges == 1) begin
      reset_first_edge_ns = $realtime;
    end

    // core reset up to the first rise of s_axil_phase, which shows one edge late
    if (phase_state != 2) begin
      if (reset_edges >= 4 && q_phase) begin
        phase_state = 2;
        phase_edge0_ns = last_aedge_ns;
        phase_last = 1'b1;
        if (high_edges < 5) begin
          error($sformatf("s_axil_phase first rose at %0.3f ns, at edge %0d with rst_n high, before edge 5 (three after the core leaves reset)",
                          phase_edge0_ns, high_edges));
        end
        if (refused_edge_ns >= 0.0 && refused_edge_ns < phase_edge0_ns) begin
          error($sformatf("AXI4-Lite %s accepted at %0.3f ns, in the core reset before s_axil_phase first rose at %0.3f ns",
                          refused_text, refused_edge_ns, phase_edge0_ns));
        end
      end
      else if (rst_n) begin
        phase_state = 1;
        high_edges++;
        if (high_edges == 64) begin
          error("s_axil_phase does not rise within 64 axil_clk edges after rst_n rises");
        end
      end
    end
    else begin
      if (q_phase == phase_last) begin
        error("s_axil_phase did not toggle at an axil_clk edge");
      end
      phase_last = q_phase;
      if ($realtime - last_aedge_ns > 2.0 * period_ns + 0.002 || $realtime - last_aedge_ns < 2.0 * period_ns - 0.002) begin
        error($sformatf("axil_clk_out period %0.3f ns", $realtime - last_aedge_ns));
      end
    end

    if (!last_aresetn && !s_axil_aresetn && (q_awready || q_wready || q_arready || q_bvalid || q_rvalid)) begin
      error("AXI4-Lite ready or valid outputs not 0 while s_axil_aresetn is low");
    end
    // the synchronous reset acts at the first edge that samples it low; from the next
    // edge on no transfer may be accepted
    if (!s_axil_aresetn) begin
      if (!last_aresetn && any_handshake) begin
        error("AXI4-Lite transfer accepted while s_axil_aresetn is low");
      end
      hold_known = 0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_wait = 0;
      r_wait = 0;
    end
    else begin
      if (hold_known && last_bvalid && !last_bready && (!q_bvalid || q_bresp != last_bresp)) begin
        error("BVALID or BRESP changed before BREADY");
      end
      if (hold_known && last_rvalid && !last_rready && (!q_rvalid || q_rdata != last_rdata || q_rresp != last_rresp)) begin
        error("RVALID, RDATA or RRESP changed before RREADY");
      end

      // in the core reset only the missing half of a write may be taken
      if (phase_state != 2 && reset_edges >= 3) begin
        refused = "";
        if (s_axil_arvalid && q_arready) begin
          refused = "read address";
        end
        if (s_axil_awvalid && q_awready && aw_count >= w_count) begin
          refused = "write address";
        end
        if (s_axil_wvalid && q_wready && w_count >= aw_count) begin
          refused = "write data";
        end
        if (refused != "" && refused_edge_ns < 0.0) begin
          refused_edge_ns = $realtime;
          refused_text = refused;
        end
      end

      // every access taken is answered once
      if (q_bvalid && ((aw_count < w_count) ? aw_count : w_count) <= b_count) begin
        error("BVALID with no write accepted");
      end
      if (q_rvalid && ar_count <= r_count) begin
        error("RVALID with no read accepted");
      end
      b_wait = (((aw_count < w_count) ? aw_count : w_count) > b_count && !q_bvalid) ? b_wait + 1 : 0;
      r_wait = (ar_count > r_count && !q_rvalid) ? r_wait + 1 : 0;
      if (b_wait == 64) begin
        error("a write taken has had no BVALID for 64 axil_clk edges");
      end
      if (r_wait == 64) begin
        error("a read taken has had no RVALID for 64 axil_clk edges");
      end

      if (s_axil_awvalid && q_awready) begin
        aw_count++;
      end
      if (s_axil_wvalid && q_wready) begin
        w_count++;
      end
      if (s_axil_arvalid && q_arready) begin
        ar_count++;
      end
      if (q_bvalid && s_axil_bready) begin
        b_count++;
      end
      if (q_rvalid && s_axil_rready) begin
        r_count++;
        if (q_rresp != OKAY) begin
          error($sformatf("RRESP %0d", q_rresp));
        end
      end
      hold_known = 1;
    end
    last_aresetn = s_axil_aresetn || !rst_n;
    last_bvalid = q_bvalid;
    last_bready = s_axil_bready;
    last_bresp = q_bresp;
    last_rvalid = q_rvalid;
    last_rready = s_axil_rready;
    last_rresp = q_rresp;
    last_rdata = q_rdata;
    last_aedge_ns = $realtime;
  end

  // the ready and valid outputs change only at axil_clk edges, so both falling edges of
  // clk in an axil_clk cycle must see the same values
  bit after_aedge;
  logic [4:0] port_outputs;
  bit between_reported;

  always @(posedge aclk) begin
    after_aedge = 1;
  end

  always @(negedge clk) begin
    logic [4:0] outputs;
    outputs = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    if (!after_aedge && outputs != port_outputs && !between_reported) begin
      error($sformatf("AXI4-Lite ready or valid changed between axil_clk edges (awready wready arready bvalid rvalid %05b, then %05b)",
                      port_outputs, outputs));
      between_reported = 1;
    end
    after_aedge = 0;
    port_outputs = outputs;
  end

  // axil_clk_out keeps one pulse in every two core cycles in every state, both resets included
  real forward_edge_ns;
  int forward_bad;

  always @(posedge axil_clk_out) begin
    real gap;
    gap = $realtime - forward_edge_ns;
    if (forward_edge_ns >= 0.0 && (gap > 2.0 * period_ns + 0.002 || gap < 2.0 * period_ns - 0.002)) begin
      if (forward_bad == 0) begin
        error($sformatf("axil_clk_out period %0.3f ns ending at %0.3f ns (rst_n %0d, s_axil_aresetn %0d), two core periods expected",
                        gap, $realtime, rst_n, s_axil_aresetn));
      end
      forward_bad++;
    end
    forward_edge_ns = $realtime;
  end

  // AXI4-Lite master: one process for writes and one for reads, fed by requests;
  // inputs change between edges, outputs are read as they stood before the edge
  int axil_timeout;
  longint write_accept_cycle;
  real write_accept_ns;
  real read_accept_ns;
  longint read_accept_cycle;

  int write_asked;
  int write_served;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  int write_aw_delay;
  int write_w_delay;
  int write_b_delay;
  logic [1:0] write_resp;
  bit write_ok;

  int read_asked;
  int read_served;
  logic [15:0] read_addr;
  int read_r_delay;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  bit read_ok;

  initial begin : write_master
    forever begin
      int epoch;
      longint aw_cycle;
      longint w_cycle;
      real aw_ns;
      real w_ns;
      bit lost;
      int waited;
      wait (write_asked != write_served);
      epoch = axil_epoch;
      lost = 0;
      write_ok = 0;
      write_resp = 2'b11;
      aw_ns = -1.0;
      w_ns = -1.0;
      fork
        begin
          int n;
          n = 0;
          repeat (write_aw_delay) @(posedge aclk);
          @(negedge clk);
          s_axil_awaddr = write_addr;
          s_axil_awvalid = 1'b1;
          forever begin
            @(posedge aclk);
            if (epoch != axil_epoch || n > axil_timeout) begin
              lost = 1;
              break;
            end
            n++;
            if (q_awready) begin
              aw_cycle = now();
              aw_ns = $realtime;
              break;
            end
          end
          @(negedge clk);
          s_axil_awvalid = 1'b0;
        end
        begin
          int n;
          n = 0;
          repeat (write_w_delay) @(posedge aclk);
          @(negedge clk);
          s_axil_wdata = write_data;
          s_axil_wstrb = write_strb;
          s_axil_wvalid = 1'b1;
          forever begin
            @(posedge aclk);
            if (epoch != axil_epoch || n > axil_timeout) begin
              lost = 1;
              break;
            end
            n++;
            if (q_wready) begin
              w_cycle = now();
              w_ns = $realtime;
              break;
            end
          end
          @(negedge clk);
          s_axil_wvalid = 1'b0;
        end
      join
      if (!lost) begin
        write_accept_cycle = (aw_ns > w_ns) ? aw_cycle : w_cycle;
        write_accept_ns = (aw_ns > w_ns) ? aw_ns : w_ns;
        repeat (write_b_delay) @(posedge aclk);
        @(negedge clk);
        s_axil_bready = 1'b1;
        waited = 0;
        forever begin
          @(posedge aclk);
          if (epoch != axil_epoch || waited > axil_timeout) begin
            break;
          end
          waited++;
          if (q_bvalid) begin
            write_resp = q_bresp;
            write_ok = 1;
            break;
          end
        end
        @(negedge clk);
        s_axil_bready = 1'b0;
      end
      write_served++;
    end
  end

  initial begin : read_master
    forever begin
      int epoch;
      int n;
      bit lost;
      wait (read_asked != read_served);
      epoch = axil_epoch;
      read_ok = 0;
      lost = 1;
      read_data = 32'd0;
      read_resp = 2'b11;
      @(negedge clk);
      s_axil_araddr = read_addr;
      s_axil_arvalid = 1'b1;
      n = 0;
      forever begin
        @(posedge aclk);
        if (epoch != axil_epoch || n > axil_timeout) begin
          break;
        end
        n++;
        if (q_arready) begin
          read_accept_ns = $realtime;
          read_accept_cycle = now();
          lost = 0;
          break;
        end
      end
      @(negedge clk);
      s_axil_arvalid = 1'b0;
      if (!lost) begin
        repeat (read_r_delay) @(posedge aclk);
        @(negedge clk);
        s_axil_rready = 1'b1;
        n = 0;
        forever begin
          @(posedge aclk);
          if (epoch != axil_epoch || n > axil_timeout) begin
            break;
          end
          n++;
          if (q_rvalid) begin
            read_data = q_rdata;
            read_resp = q_rresp;
            read_ok = 1;
            break;
          end
        end
        @(negedge clk);
        s_axil_rready = 1'b0;
      end
      read_served++;
    end
  end

  task automatic axil_write_full(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, input int b_delay,
                                 output logic [1:0] resp, output bit ok);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_aw_delay = aw_delay;
    write_w_delay = w_delay;
    write_b_delay = b_delay;
    write_asked++;
    wait (write_served == write_asked);
    resp = write_resp;
    ok = write_ok;
  endtask

  task automatic axil_read_full(input logic [15:0] addr, input int r_delay,
                                output logic [31:0] data, output logic [1:0] resp, output bit ok);
    read_addr = addr;
    read_r_delay = r_delay;
    read_asked++;
    wait (read_served == read_asked);
    data = read_data;
    resp = read_resp;
    ok = read_ok;
  endtask

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    axil_write_full(addr, data, 4'hF, 0, 0, 0, resp, ok);
    if (!ok) begin
      error($sformatf("write of 0x%08h to 0x%04h got no response", data, addr));
    end
    else if (resp != OKAY) begin
      error($sformatf("write of 0x%08h to 0x%04h: BRESP %0d", data, addr, resp));
    end
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    axil_read_full(addr, 0, data, resp, ok);
    if (!ok) begin
      error($sformatf("read of 0x%04h got no response", addr));
      data = 32'd0;
    end
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    axil_read(addr, data);
    if (data !== value) begin
      error($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  // LO then HI, with no other LO read between
  task automatic read_counter(input logic [15:0] addr, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    axil_read(addr, low);
    axil_read(addr + 16'd4, high);
    value = {high, low};
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint when);
    while (now() < when) begin
      @(negedge clk);
    end
  endtask

  // bring-up
  task automatic power_on();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    @(posedge aclk);
    @(negedge clk);
    s_axil_aresetn = 1'b1;
    wait_phase_running();
    read_config();
  endtask

  // the partition count that every per-partition check uses; the case files carry
  // MAX_PARTS partitions and the first CONFIG of them are taken
  task automatic read_config();
    logic [31:0] data;
    axil_read(REG_CONFIG, data);
    if (data < 1 || data > MAX_PARTS) begin
      abort($sformatf("CONFIG reads 0x%08h, the bench takes 1 to %0d partitions", data, MAX_PARTS));
    end
    if (sb.parts != 0 && int'(data) != sb.parts) begin
      error($sformatf("CONFIG reads %0d after a reset, %0d before", data, sb.parts));
    end
    sb.parts = int'(data);
    $display("CONFIG: %0d partitions", sb.parts);
  endtask

  task automatic wait_phase_running();
    int n;
    n = 0;
    while (phase_state != 2 && n < 200) begin
      @(negedge clk);
      n++;
    end
    if (phase_state != 2) begin
      abort("s_axil_phase never toggles after reset");
    end
  endtask

  // configuration of a scenario
  task automatic configure_staged();
    for (int p = 0; p < sb.parts; p++) begin
      for (int k = 0; k < 6; k++) begin
        axil_write(REG_SEED + 16'(32 * p + 4 * k), sb.staged_cfg[6 * p + k]);
      end
    end
    axil_write(REG_LLR_OFFSET, sb.staged_cfg[48]);
    axil_write(REG_LLR_GAIN, sb.staged_cfg[49]);
    axil_write(REG_ITER_LIMIT, (limit_written >= 0) ? limit_written : sb.staged_cfg[50]);
  endtask

  // an ITER_LIMIT outside 1 to 12 in place of the scenario's, where the partition's
  // clamp gives the same reports
  int limit_written;

  // CTRL.START; paused time does not count towards the frames a run can make
  int reports_polled [MAX_PARTS];
  int reports_skipped [MAX_PARTS];
  longint run_paused;
  longint pause_began;

  task automatic start_staged(input bit run);
    axil_write(REG_CTRL, run ? 32'h3 : 32'h2);
    sb.started(write_accept_cycle, write_accept_ns);
    for (int p = 0; p < MAX_PARTS; p++) begin
      reports_polled[p] = 0;
    end
    run_paused = 0;
    pause_began = run ? -1 : write_accept_cycle;
    $display("%0.3f ns: CTRL.START for %s (RUN %0d) at cycle %0d", $realtime, sb.staged_name, run, write_accept_cycle);
  endtask

  task automatic begin_scenario(string name);
    load_scenario(name);
    configure_staged();
    start_staged(1);
  endtask

  task automatic set_run(input bit run);
    axil_write(REG_CTRL, {31'd0, run});
    if (!run && pause_began < 0) begin
      pause_began = write_accept_cycle;
    end
    if (run && pause_began >= 0) begin
      run_paused += write_accept_cycle - pause_began;
      pause_began = -1;
    end
  endtask

  // cycles of running since the START, up to a given cycle
  function automatic longint active_cycles(longint when);
    longint elapsed;
    elapsed = when - sb.run_start_cycle - run_paused;
    if (pause_began >= 0 && when > pause_began + 64) begin
      elapsed -= when - pause_began - 64;
    end
    return elapsed;
  endfunction

  // the last cycle up to which the scenario's reports can check the run
  function automatic longint run_until(longint wanted);
    longint limit;
    limit = sb.run_start_cycle + run_paused + longint'(sb.staged_n - 1) * NOISE_CYCLES - 200;
    return (wanted < limit) ? wanted : limit;
  endfunction

  // statistics read over AXI4-Lite
  task automatic read_statistics();
    logic [31:0] status;
    longint again;
    axil_read(REG_STATUS, status);
    sb.stat_log = int'(status[20:16]);
    read_counter(REG_FRAMES_LO, sb.stat_frames);
    for (int b = 0; b < BINS; b++) begin
      longint value;
      read_counter(REG_HIST_ERR + 16'(8 * b), value);
      sb.stat_err[b] = value;
      read_counter(REG_HIST_SYN + 16'(8 * b), value);
      sb.stat_syn[b] = value;
    end
    read_counter(REG_FRAMES_LO, again);
    if (again != sb.stat_frames) begin
      error($sformatf("FRAMES moved from %0d to %0d while paused", sb.stat_frames, again));
    end
    read_reports();
  endtask

  // REPORTS and NOISE of every partition, LO then HI; NOISE holds bits 63:38 of the last
  // report taken, in its bits 31:6
  task automatic read_reports();
    for (int p = 0; p < sb.parts; p++) begin
      longint value;
      read_counter(REG_NOISE + 16'(8 * p), value);
      sb.reports_read[p] = int'(value[31:0]);
      if (value[37:32] != 0) begin
        error($sformatf("NOISE of partition %0d reads 0x%08h, bits 5:0 set", p, value[63:32]));
      end
      if (value[31:0] > 0) begin
        sb.note_noise(p, int'(value[31:0]) - 1, value[63:38], "NOISE register");
      end
    end
    sb.reports_known = 1;
  endtask


  task automatic account(string where, longint until_cycle, int head_part, int extra_max, bit use_floor);
    read_statistics();
    sb.account(where, active_cycles(until_cycle), head_part, extra_max, use_floor);
  endtask

  // pause, let the stream drain, then explain every count by the reports; the lower
  // bound from the schedule holds only where the stream was never held back for long
  bit floor_on;

  task automatic pause_and_account(string where);
    m_axis_tready = 1'b1;
    set_run(0);
    wait_cycles(600);
    sb.switch_if_due(now());
    account(where, write_accept_cycle + 64, -1, 0, floor_on);
  endtask

  // FRAMES polled over AXI4-Lite: time of each new value
  int poll_count;
  longint poll_value [4096];
  longint poll_cycle [4096];

  task automatic poll_frames_until(input longint until_cycle, input bit keep);
    longint value;
    longint previous;
    previous = -1;
    if (keep) begin
      poll_count = 0;
    end
    while (now() < until_cycle) begin
      longint when;
      read_counter(REG_FRAMES_LO, value);
      when = read_accept_cycle;
      if (value[63:32] != 0) begin
        error($sformatf("FRAMES HI is 0x%0h", value[63:32]));
      end
      if (previous >= 0 && value < previous) begin
        error($sformatf("FRAMES went back from %0d to %0d", previous, value));
      end
      if (keep && value != previous && poll_count < 4096) begin
        poll_value[poll_count] = value;
        poll_cycle[poll_count] = when;
        poll_count++;
      end
      previous = value;
    end
  endtask

  // REPORTS of each partition read while running: a new count gives the noise fields of
  // that report, and FRAMES is read once a round for its slope
  task automatic poll_noise_until(input longint until_cycle);
    longint value;
    longint previous;
    longint began;
    int rounds;
    began = now();
    rounds = 0;
    previous = -1;
    poll_count = 0;
    for (int p = 0; p < sb.parts; p++) begin
      reports_polled[p] = 0;
      reports_skipped[p] = 0;
    end
    while (now() < until_cycle) begin
      for (int p = 0; p < sb.parts; p++) begin
        logic [31:0] count;
        logic [31:0] noise;
        axil_read(REG_NOISE + 16'(8 * p), count);
        if (int'(count) < reports_polled[p]) begin
          error($sformatf("REPORTS of partition %0d went back from %0d to %0d", p, reports_polled[p], count));
        end
        else if (int'(count) > reports_polled[p]) begin
          axil_read(REG_NOISE + 16'(8 * p + 4), noise);
          if (noise[5:0] != 0) begin
            error($sformatf("NOISE of partition %0d reads 0x%08h, bits 5:0 set", p, noise));
          end
          sb.note_noise(p, int'(count) - 1, noise[31:6], "NOISE register");
          reports_skipped[p] += int'(count) - reports_polled[p] - 1;
          reports_polled[p] = int'(count);
        end
      end
      read_counter(REG_FRAMES_LO, value);
      if (value[63:32] != 0) begin
        error($sformatf("FRAMES HI is 0x%0h", value[63:32]));
      end
      if (previous >= 0 && value < previous) begin
        error($sformatf("FRAMES went back from %0d to %0d", previous, value));
      end
      if (value != previous && poll_count < 4096) begin
        poll_value[poll_count] = value;
        poll_cycle[poll_count] = read_accept_cycle;
        poll_count++;
      end
      previous = value;
      rounds++;
    end
    $display("poll: %0d rounds of REPORTS over every partition, %0.1f cycles a round", rounds,
             real'(now() - began) / real'((rounds > 0) ? rounds : 1));
  endtask

  // mean cycles between successive reports of a partition, least squares over the steady part
  function automatic real frame_cycles_figure(longint first_value);
    real sum_f;
    real sum_t;
    real sum_ff;
    real sum_ft;
    real points;
    sum_f = 0;
    sum_t = 0;
    sum_ff = 0;
    sum_ft = 0;
    points = 0;
    for (int i = 0; i < poll_count; i++) begin
      if (poll_value[i] >= first_value) begin
        sum_f += real'(poll_value[i]);
        sum_t += real'(poll_cycle[i]);
        sum_ff += real'(poll_value[i]) * real'(poll_value[i]);
        sum_ft += real'(poll_value[i]) * real'(poll_cycle[i]);
        points += 1;
      end
    end
    if (points < 8) begin
      return -1.0;
    end
    return sb.parts * (points * sum_ft - sum_f * sum_t) / (points * sum_ff - sum_f * sum_f);
  endfunction

  // background AXI4-Lite traffic while a reset is tested
  bit poll_on;
  int poll_reads;

  task automatic background_poll();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    while (poll_on) begin
      axil_read_full((poll_reads % 2) ? REG_STATUS : REG_FRAMES_LO, poll_reads % 3, data, resp, ok);
      poll_reads++;
      if (!ok) begin
        error("background read got no response");
      end
    end
  endtask

  // frame_cycles is measured at the noise source from frame 8 on, by when a queue of four
  // has had time to fill, over every frame up to the last whose noise fields were seen
  localparam int STEADY_FRAME = 8;
  localparam int LEAST_SPAN = 32;
  localparam int RECORD_FRAME = 6;
  localparam int RECORD_SPAN = 8;

  task automatic test_workload();
    longint stop_at;
    real mean;
    real worst_cycles;
    int worst;
    watchdog_cycles = 70000;
    power_on();
    begin_scenario("workload");
    stop_at = run_until(sb.run_start_cycle + 60000);
    poll_noise_until(stop_at);
    sb.check_back_to_back();
    $display("workload: %0d pairs of records checked for back-to-back starts through queued frames", sb.chains_checked);
    mean = frame_cycles_figure(STEADY_FRAME * sb.parts);
    $display("workload: mean over all partitions %0.1f cycles a report, least squares on FRAMES from %0d reports to cycle %0d of the run",
             mean, STEADY_FRAME * sb.parts, stop_at - sb.run_start_cycle);
    pause_and_account("workload");
    sb.check_reporting("workload");
    sb.check_partitions_differ();

    // report-to-report means from the records, for comparison only
    void'(sb.worst_frame_cycles(RECORD_FRAME, RECORD_SPAN, worst));
    for (int p = 0; p < sb.parts; p++) begin
      if (sb.part_cycles[p] >= 0) begin
        $display("workload: partition %0d %0.1f cycles from report to report over its records of frames %0d to %0d", p,
                 sb.part_cycles[p], sb.part_first[p], sb.part_last[p]);
      end
    end

    // the rate at the noise source
    worst_cycles = sb.noise_frame_cycles(STEADY_FRAME, LEAST_SPAN, worst);
    for (int p = 0; p < sb.parts; p++) begin
      $display("workload: partition %0d reports %0d, %0d of them not seen in NOISE or a record", p, sb.reports_read[p],
               reports_skipped[p]);
      if (sb.rate_cycles[p] < 0) begin
        $display("workload: partition %0d not measured, noise fields seen for frames %0d to %0d", p, sb.rate_first[p],
                 sb.rate_last[p]);
      end
      else begin
        $display("workload: partition %0d %0.2f cycles a noise frame over frames %0d to %0d, mean iterations %0.3f, stalls %0d on slots and %0d on ports, queue %0d then %0d",
                 p, sb.rate_cycles[p], sb.rate_first[p], sb.rate_last[p] - 1, sb.rate_iterations[p], sb.rate_slot[p],
                 sb.rate_port[p], queued_of(sb.noise_bits[p][sb.rate_first[p]]), queued_of(sb.noise_bits[p][sb.rate_last[p]]));
      end
    end
    if (worst < 0) begin
      error($sformatf("too few frames seen to measure frame_cycles, %0d needed from frame %0d on", LEAST_SPAN + 1, STEADY_FRAME));
    end
    else begin
      $display("frame_cycles: worst partition %0d, starts of its noise frames %0d and %0d", worst, sb.rate_first[worst],
               sb.rate_last[worst]);
      $display("FIGURE frame_cycles %0.2f", worst_cycles);
      $display("FIGURE mean_iterations %0.3f", sb.rate_iterations[worst]);
      $display("FIGURE slot_wait_cycles %0d", sb.rate_slot[worst]);
      $display("FIGURE port_wait_cycles %0d", sb.rate_port[worst]);
      $display("FIGURE queue_start %0d", queued_of(sb.noise_bits[worst][sb.rate_first[worst]]));
      $display("FIGURE queue_end %0d", queued_of(sb.noise_bits[worst][sb.rate_last[worst]]));
    end
  endtask

  task automatic peak_window();
    if (sb.peak_window()) begin
      $display("FIGURE peak_start_ns %0.3f", sb.run_start_ns + real'(sb.window_start + 16) * period_ns);
      $display("FIGURE peak_end_ns %0.3f", sb.run_start_ns + real'(sb.window_end + 1) * period_ns);
    end
  endtask

  // the run is paused while every noise source is stalled with a word waiting at its
  // output: frame 8 is complete, about 6,200 cycles after frame 0 started, and frame 4
  // ends at 7,366. The restart then must discard that word
  task automatic test_peak();
    logic [31:0] data;
    longint stop_at;
    longint latest;
    longint target;
    watchdog_cycles = 60000;
    power_on();
    begin_scenario("peak");
    if (sb.staged_n < 12) begin
      error($sformatf("peak has %0d frames a partition; the run needs 12", sb.staged_n));
    end
    stop_at = run_until(sb.run_start_cycle + 5000);
    while (now() < stop_at && sb.records_total < sb.parts) begin
      axil_read(REG_STATUS, data);
      wait_cycles(200);
    end
    latest = -1;
    for (int p = 0; p < sb.parts; p++) begin
      if (!sb.record_seen[p][0]) begin
        abort($sformatf("peak: no record of frame 0 of partition %0d within 5,000 cycles", p));
      end
      latest = (sb.record_stamp[p][0] > latest) ? sb.record_stamp[p][0] : latest;
    end
    target = latest + 6750;
    for (int p = 0; p < sb.parts; p++) begin
      if (target < sb.record_stamp[p][0] + 6300 || target > sb.record_stamp[p][0] + 7300) begin
        error($sformatf("peak: frame 0 starts spread too far to pause in every stall (partition %0d at %0d)", p,
                        sb.record_stamp[p][0]));
      end
    end
    stop_at = run_until(sb.run_start_cycle + 16 + target);
    while (now() < stop_at) begin
      axil_read(REG_STATUS, data);
      wait_cycles(200);
    end
    pause_and_account("peak");
    sb.check_reporting("peak");
    peak_window();
    sb.check_partitions_differ();

    // restart while stalled; every partition's frame 0 comes again from its seeds
    start_staged(1);
    stop_at = run_until(sb.run_start_cycle + 3400);
    while (now() < stop_at) begin
      axil_read(REG_STATUS, data);
      wait_cycles(200);
    end
    pause_and_account("peak, restarted in a stall");
    for (int p = 0; p < sb.parts; p++) begin
      if (!sb.record_seen[p][0]) begin
        error($sformatf("peak: no record of frame 0 of partition %0d after the restart", p));
      end
    end
  endtask

  task automatic test_idle();
    longint frames_before;
    longint frames_after;
    int beats_before;
    watchdog_cycles = 40000;
    power_on();
    begin_scenario("workload");
    poll_frames_until(run_until(sb.run_start_cycle + 5000), 0);
    pause_and_account("before idle");
    frames_before = sb.stat_frames;
    beats_before = stream_beats;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    poll_frames_until(now() + 4000, 0);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    read_counter(REG_FRAMES_LO, frames_after);
    if (frames_after != frames_before || stream_beats != beats_before) begin
      error($sformatf("idle: FRAMES %0d to %0d and %0d stream beats while paused", frames_before, frames_after,
                      stream_beats - beats_before));
    end
    expect_read(REG_STATUS, {11'd0, 5'(sb.stat_log), 16'd0}, "STATUS while paused");
    set_run(1);
    poll_frames_until(run_until(now() + 5000), 0);
    pause_and_account("after resume");
    if (sb.stat_frames <= frames_before) begin
      error("idle: no report after RUN was written 1 again");
    end
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    logic [15:0] holes [0:14];
    logic [3:0] strobes [0:5];
    watchdog_cycles = 60000;
    power_on();

    // holding register before any LO read
    expect_read(REG_FRAMES_HI, 32'd0, "FRAMES_HI before any LO read");

    // reset values
    expect_read(REG_ID, 32'h45464531, "ID");
    expect_read(REG_CONFIG, sb.parts, "CONFIG");
    expect_read(REG_CTRL, 32'd0, "CTRL reset");
    expect_read(REG_STATUS, 32'd0, "STATUS reset");
    expect_read(REG_LLR_OFFSET, 32'd0, "LLR_OFFSET reset");
    expect_read(REG_LLR_GAIN, 32'd0, "LLR_GAIN reset");
    expect_read(REG_ITER_LIMIT, 32'd12, "ITER_LIMIT reset");
    expect_read(REG_BIST_CTRL, 32'h00000F00, "BIST_CTRL reset");
    expect_read(REG_BIST_STATUS, 32'd0, "BIST_STATUS reset");
    expect_read(REG_BIST_FAIL_LO, 32'd0, "BIST_FAIL_LO reset");
    expect_read(REG_BIST_FAIL_HI, 32'd0, "BIST_FAIL_HI reset");
    expect_read(REG_FRAMES_LO, 32'd0, "FRAMES_LO reset");
    expect_read(REG_FRAMES_HI, 32'd0, "FRAMES_HI reset");
    for (int p = 0; p < MAX_PARTS; p++) begin
      expect_read(REG_NOISE + 16'(8 * p), 32'd0, "REPORTS reset");
      expect_read(REG_NOISE + 16'(8 * p + 4), 32'd0, "NOISE reset");
    end
    for (int b = 0; b < BINS; b++) begin
      expect_read(REG_HIST_ERR + 16'(8 * b), 32'd0, "HIST_ERR reset");
      expect_read(REG_HIST_ERR + 16'(8 * b + 4), 32'd0, "HIST_ERR HI reset");
      expect_read(REG_HIST_SYN + 16'(8 * b), 32'd0, "HIST_SYN reset");
      expect_read(REG_HIST_SYN + 16'(8 * b + 4), 32'd0, "HIST_SYN HI reset");
    end

    // unmapped addresses, write-only registers and ignored address bits
    holes = '{16'h001C, 16'h0030, 16'h003C, 16'h0048, 16'h0080, 16'h00FC, 16'h0118, 16'h011C, 16'h01F8,
              16'h02C0, 16'h03C0, 16'h0400, 16'h1000, 16'h8000, 16'hFFFC};
    for (int i = 0; i < 15; i++) begin
      expect_read(holes[i], 32'd0, "unmapped address");
    end
    expect_read(16'h0001, 32'h45464531, "ID with address bit 0");
    expect_read(16'h0003, 32'h45464531, "ID with address bits 1:0");
    expect_read(16'h0006, sb.parts, "CONFIG with address bit 1");
    for (int p = 0; p < MAX_PARTS; p++) begin
      axil_write(REG_SEED + 16'(32 * p + 4 * (p % 6)), 32'hA5A5_0000 + p);
      expect_read(REG_SEED + 16'(32 * p + 4 * (p % 6)), 32'd0, "SEED is write-only");
    end

    // read-write registers and their widths
    axil_write(REG_LLR_OFFSET, 32'hFFFF_FFFF);
    expect_read(REG_LLR_OFFSET, 32'h0000_FFFF, "LLR_OFFSET width");
    axil_write(REG_LLR_OFFSET, 32'h1234_5678);
    expect_read(REG_LLR_OFFSET, 32'h0000_5678, "LLR_OFFSET");
    axil_write(REG_LLR_GAIN, 32'hFFFF_FFFF);
    expect_read(REG_LLR_GAIN, 32'h0000_FFFF, "LLR_GAIN width");
    axil_write(REG_ITER_LIMIT, 32'hFFFF_FFF5);
    expect_read(REG_ITER_LIMIT, 32'h0000_0005, "ITER_LIMIT width");
    axil_write(REG_BIST_CTRL, 32'hFFFF_FAFE);
    expect_read(REG_BIST_CTRL, 32'h0000_0A00, "BIST_CTRL.BACKGROUNDS");
    axil_write(REG_BIST_CTRL, 32'h0000_0F00);
    axil_write(REG_CTRL, 32'hFFFF_FFFD);
    expect_read(REG_CTRL, 32'h1, "CTRL.RUN");
    expect_read(REG_STATUS, 32'h1, "STATUS.RUN");
    axil_write(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, "CTRL.RUN cleared");
    axil_write(16'h0017, 32'h0000_4321);
    expect_read(REG_LLR_GAIN, 32'h0000_4321, "LLR_GAIN written with address bits 1:0 set");

    // read-only registers ignore writes
    axil_write(REG_ID, 32'd0);
    axil_write(REG_CONFIG, 32'd0);
    axil_write(REG_STATUS, 32'hFFFF_FFFF);
    axil_write(REG_BIST_STATUS, 32'hFFFF_FFFF);
    axil_write(REG_BIST_FAIL_LO, 32'hFFFF_FFFF);
    axil_write(REG_BIST_FAIL_HI, 32'hFFFF_FFFF);
    axil_write(REG_FRAMES_LO, 32'hFFFF_FFFF);
    axil_write(REG_FRAMES_HI, 32'hFFFF_FFFF);
    axil_write(REG_HIST_ERR + 16'd24, 32'hFFFF_FFFF);
    axil_write(REG_HIST_SYN + 16'd28, 32'hFFFF_FFFF);
    axil_write(16'h0030, 32'hFFFF_FFFF);
    axil_write(REG_NOISE + 16'd8, 32'hFFFF_FFFF);
    axil_write(REG_NOISE + 16'd12, 32'hFFFF_FFFF);
    expect_read(REG_NOISE + 16'd8, 32'd0, "REPORTS[1] after a write");
    expect_read(REG_NOISE + 16'd12, 32'd0, "NOISE[1] after a write");
    expect_read(REG_ID, 32'h45464531, "ID after a write");
    expect_read(REG_CONFIG, sb.parts, "CONFIG after a write");
    expect_read(REG_STATUS, 32'd0, "STATUS after a write");
    expect_read(REG_BIST_STATUS, 32'd0, "BIST_STATUS after a write");
    expect_read(REG_BIST_FAIL_LO, 32'd0, "BIST_FAIL_LO after a write");
    expect_read(REG_BIST_FAIL_HI, 32'd0, "BIST_FAIL_HI after a write");
    expect_read(REG_FRAMES_LO, 32'd0, "FRAMES_LO after a write");
    expect_read(REG_FRAMES_HI, 32'd0, "FRAMES_HI after a write");
    expect_read(REG_HIST_ERR + 16'd24, 32'd0, "HIST_ERR[3] after a write");
    expect_read(REG_HIST_SYN + 16'd28, 32'd0, "HIST_SYN[3] HI after a write");
    expect_read(16'h0030, 32'd0, "unmapped after a write");

    // partial WSTRB: SLVERR and no change
    axil_write(REG_LLR_GAIN, 32'h0000_1111);
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'hE, 4'h8};
    for (int i = 0; i < 6; i++) begin
      axil_write_full(REG_LLR_GAIN, 32'h0000_2222, strobes[i], 0, 0, 0, resp, ok);
      if (!ok || resp != SLVERR) begin
        error($sformatf("write with WSTRB 0x%0h: BRESP %0d (response %0d), expected SLVERR", strobes[i], resp, ok));
      end
    end
    axil_write_full(16'h0030, 32'h0000_2222, 4'h3, 0, 0, 0, resp, ok);
    if (!ok || resp != SLVERR) begin
      error("partial write to an unmapped address: no SLVERR");
    end
    expect_read(REG_LLR_GAIN, 32'h0000_1111, "LLR_GAIN after partial writes");

    // address and data on different edges, responses held until ready
    axil_write_full(REG_LLR_OFFSET, 32'h0000_0A0A, 4'hF, 0, 4, 0, resp, ok);
    if (!ok || resp != OKAY) begin
      error("write with data 4 edges after the address failed");
    end
    expect_read(REG_LLR_OFFSET, 32'h0000_0A0A, "write with late data");
    axil_write_full(REG_LLR_OFFSET, 32'h0000_0B0B, 4'hF, 5, 0, 3, resp, ok);
    if (!ok || resp != OKAY) begin
      error("write with the address 5 edges after the data failed");
    end
    expect_read(REG_LLR_OFFSET, 32'h0000_0B0B, "write with late address");
    axil_read_full(REG_LLR_OFFSET, 4, data, resp, ok);
    if (!ok || data != 32'h0000_0B0B) begin
      error("read with RREADY 4 edges late");
    end

    // a read and a write of one register presented on one edge
    same_edge_check(REG_LLR_OFFSET, 32'h0000_0B0B, 32'h0000_0C0C);
    same_edge_check(REG_ITER_LIMIT, 32'h0000_0005, 32'h0000_0009);
    same_edge_check(REG_BIST_CTRL, 32'h0000_0F00, 32'h0000_0300);

    // counters while counting; ITER_LIMIT 15 is taken as the scenario's 12
    limit_written = 15;
    begin_scenario("waterfall");
    limit_written = -1;
    if (sb.staged_cfg[50] != 12) begin
      error("regs: the waterfall scenario is not at ITER_LIMIT 12");
    end
    coherent_reads(run_until(sb.run_start_cycle + 7000));
    pause_and_account("regs");
  endtask

  task automatic same_edge_check(input logic [15:0] addr, input logic [31:0] old_value, input logic [31:0] new_value);
    logic [31:0] data;
    logic [1:0] resp_r;
    logic [1:0] resp_w;
    bit ok_r;
    bit ok_w;
    wait_cycles(1);
    fork
      axil_write_full(addr, new_value, 4'hF, 0, 0, 0, resp_w, ok_w);
      axil_read_full(addr, 0, data, resp_r, ok_r);
    join
    if (!ok_r || !ok_w) begin
      error("read and write on one edge: a response is missing");
    end
    else if (read_accept_ns <= write_accept_ns && data != old_value) begin
      error($sformatf("read and write of 0x%04h accepted at %0.3f and %0.3f ns: read 0x%08h, expected the old 0x%08h",
                      addr, read_accept_ns, write_accept_ns, data, old_value));
    end
    else if (read_accept_ns > write_accept_ns && data != new_value) begin
      error($sformatf("read after the write of 0x%04h: 0x%08h", addr, data));
    end
    $display("read and write of 0x%04h presented together: accepted at %0.3f and %0.3f ns", addr, read_accept_ns,
             write_accept_ns);
  endtask

  // LO then HI of counters that move: HI is 0 for counts below 2^32, LO never goes back
  task automatic coherent_reads(input longint stop_at);
    longint last_frames;
    longint last_err [0:BINS - 1];
    longint value;
    int b;
    last_frames = 0;
    for (int i = 0; i < BINS; i++) begin
      last_err[i] = 0;
    end
    b = 0;
    while (now() < stop_at) begin
      read_counter(REG_FRAMES_LO, value);
      if (value < last_frames || value[63:32] != 0) begin
        error($sformatf("FRAMES read 0x%016h after %0d", value, last_frames));
      end
      last_frames = value;
      read_counter(REG_HIST_ERR + 16'(8 * b), value);
      if (value < last_err[b] || value[63:32] != 0) begin
        error($sformatf("HIST_ERR[%0d] read 0x%016h after %0d", b, value, last_err[b]));
      end
      last_err[b] = value;
      read_counter(REG_HIST_SYN + 16'(8 * b), value);
      if (value[63:32] != 0) begin
        error($sformatf("HIST_SYN[%0d] HI not 0", b));
      end
      b = (b + 1) % BINS;
    end
  endtask

  task automatic test_core_reset();
    longint stop_at;
    watchdog_cycles = 40000;
    power_on();
    core_reset_bridge();
    begin_scenario("waterfall");
    stop_at = run_until(sb.run_start_cycle + 4600);
    wait_until_cycle(sb.run_start_cycle + 2000);
    m_axis_tready = 1'b0;
    while (!m_axis_tvalid && now() < stop_at) begin
      @(negedge clk);
    end
    if (!m_axis_tvalid) begin
      error("core reset: no record on the stream to reset");
    end

    // reset in mid-traffic, with accesses under way and a record held on the stream. The
    // bridge keeps every access through it and takes the late responses
    poll_on = 1;
    fork
      background_poll();
    join_none
    wait_cycles(37);
    $display("%0.3f ns: rst_n low, m_axis_tvalid %0d", $realtime, m_axis_tvalid);
    rst_n = 1'b0;
    sb.stop();
    wait_cycles(30);
    poll_on = 0;
    write_addr = REG_LLR_OFFSET;
    write_data = 32'h0000_0123;
    write_strb = 4'hF;
    write_aw_delay = 0;
    write_w_delay = 0;
    write_b_delay = 0;
    write_asked++;
    wait_cycles(10);
    m_axis_tready = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;

    // the read left waiting and the write offered in the reset are both taken at the edge
    // at which s_axil_phase first rises
    wait (read_served == read_asked && write_served == write_asked);
    wait_phase_running();
    if (!write_ok || write_resp != OKAY) begin
      error($sformatf("core reset: write offered in the reset got response %0d, BRESP %0d", write_ok, write_resp));
    end
    $display("%0.3f ns: s_axil_phase first rose, the waiting read taken at %0.3f ns and the write at %0.3f ns", phase_edge0_ns,
             read_accept_ns, write_accept_ns);
    expect_taken_at_rise("core reset: last background read", read_accept_ns);
    expect_taken_at_rise("core reset: write offered in the reset", write_accept_ns);
    expect_read(REG_LLR_OFFSET, 32'h0000_0123, "LLR_OFFSET written in the core reset");

    // every register at its reset value, the collector cleared
    expect_read(REG_CTRL, 32'd0, "CTRL after core reset");
    expect_read(REG_STATUS, 32'd0, "STATUS after core reset");
    expect_read(REG_LLR_GAIN, 32'd0, "LLR_GAIN after core reset");
    expect_read(REG_ITER_LIMIT, 32'd12, "ITER_LIMIT after core reset");
    expect_read(REG_BIST_CTRL, 32'h0000_0F00, "BIST_CTRL after core reset");
    expect_read(REG_FRAMES_LO, 32'd0, "FRAMES after core reset");
    for (int p = 0; p < sb.parts; p++) begin
      expect_read(REG_NOISE + 16'(8 * p), 32'd0, "REPORTS after core reset");
    end
    expect_read(REG_HIST_ERR, 32'd0, "HIST_ERR[0] after core reset");
    expect_read(REG_HIST_SYN, 32'd0, "HIST_SYN[0] after core reset");
    wait_cycles(1500);

    // the run again from the seeds
    load_scenario("waterfall");
    configure_staged();
    start_staged(1);
    poll_frames_until(run_until(sb.run_start_cycle + 4500), 0);
    pause_and_account("after core reset");
  endtask

  function automatic void expect_taken_at_rise(string what, real taken_ns);
    if (taken_ns < phase_edge0_ns - 0.01 || taken_ns > phase_edge0_ns + 0.01) begin
      error($sformatf("%s taken at %0.3f ns, s_axil_phase first rose at %0.3f ns", what, taken_ns, phase_edge0_ns));
    end
  endfunction

  // core reset with the bridge running through it. rst_n falls a quarter period after the
  // core's falling edge that follows an axil_clk edge, so a port that followed rst_n
  // directly would change between the two samples taken in each axil_clk cycle
  task automatic core_reset_pulse(input int low_cycles);
    bridge_edge();
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    $display("%0.3f ns: rst_n low for %0d cycles", $realtime, low_cycles);
    fork
      begin
        #(real'(low_cycles) * period_ns);
        rst_n = 1'b1;
      end
    join_none
    @(negedge clk);
  endtask

  task automatic wait_reset_edges(input int count);
    while (reset_edges < count) begin
      bridge_edge();
      @(negedge clk);
    end
  endtask

  task automatic bridge_until_running();
    int n;
    n = 0;
    while (phase_state != 2 && n < 100) begin
      bridge_edge();
      @(negedge clk);
      n++;
    end
    if (phase_state != 2) begin
      abort("s_axil_phase never rises after the core reset");
    end
    $display("%0.3f ns: s_axil_phase first rose, %0d edges after rst_n fell", phase_edge0_ns,
             int'((phase_edge0_ns - reset_first_edge_ns) / (2.0 * period_ns)) + 1);
  endtask

  // responses held back by the bridge, checked at every edge until it raises the ready
  localparam int BRIDGE_EDGES = 64;
  bit withheld_read;
  logic [31:0] withheld_rdata;
  bit withheld_write;

  task automatic bridge_edge();
    @(posedge aclk);
    if (withheld_read && !(q_rvalid && q_rdata == withheld_rdata)) begin
      error($sformatf("read response withdrawn at %0.3f ns before RREADY: RVALID %0d, RDATA 0x%08h, was 0x%08h",
                      $realtime, q_rvalid, q_rdata, withheld_rdata));
      withheld_read = 0;
    end
    if (withheld_write && !(q_bvalid && q_bresp == OKAY)) begin
      error($sformatf("write response withdrawn at %0.3f ns before BREADY: BVALID %0d, BRESP %0d", $realtime, q_bvalid,
                      q_bresp));
      withheld_write = 0;
    end
  endtask

  // valids raised between edges and held until taken. The time of the edge that takes
  // each channel is kept, -1 if none does
  real bridge_aw_ns;
  real bridge_w_ns;
  real bridge_ar_ns;

  task automatic bridge_offer(input string what, input bit address, input bit data, input bit read,
                              input logic [15:0] write_to, input logic [31:0] value, input logic [15:0] read_from);
    @(negedge clk);
    bridge_aw_ns = -1.0;
    bridge_w_ns = -1.0;
    bridge_ar_ns = -1.0;
    s_axil_awaddr = write_to;
    s_axil_awvalid = address;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = data;
    s_axil_araddr = read_from;
    s_axil_arvalid = read;
    for (int n = 0; n < BRIDGE_EDGES && (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid); n++) begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      bridge_edge();
      aw_taken = s_axil_awvalid && q_awready;
      w_taken = s_axil_wvalid && q_wready;
      ar_taken = s_axil_arvalid && q_arready;
      bridge_aw_ns = aw_taken ? $realtime : bridge_aw_ns;
      bridge_w_ns = w_taken ? $realtime : bridge_w_ns;
      bridge_ar_ns = ar_taken ? $realtime : bridge_ar_ns;
      @(negedge clk);
      s_axil_awvalid = s_axil_awvalid && !aw_taken;
      s_axil_wvalid = s_axil_wvalid && !w_taken;
      s_axil_arvalid = s_axil_arvalid && !ar_taken;
    end
    if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid) begin
      error($sformatf("%s not taken within %0d axil_clk edges (AWVALID %0d, WVALID %0d, ARVALID %0d still up)", what,
                      BRIDGE_EDGES, s_axil_awvalid, s_axil_wvalid, s_axil_arvalid));
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
  endtask

  // with the ready low, wait for the response and then hold it back
  real valid_rise_ns;

  task automatic withhold_read(input string what, input logic [31:0] value);
    int n;
    n = 0;
    do begin
      bridge_edge();
      n++;
    end while (!q_rvalid && n < BRIDGE_EDGES);
    valid_rise_ns = $realtime - 2.0 * period_ns;
    if (!q_rvalid) begin
      error($sformatf("%s: no RVALID within %0d axil_clk edges", what, BRIDGE_EDGES));
    end
    else if (q_rdata != value) begin
      error($sformatf("%s: RDATA 0x%08h, expected 0x%08h", what, q_rdata, value));
    end
    else begin
      withheld_read = 1;
      withheld_rdata = value;
    end
  endtask

  task automatic withhold_write(input string what);
    int n;
    n = 0;
    do begin
      bridge_edge();
      n++;
    end while (!q_bvalid && n < BRIDGE_EDGES);
    valid_rise_ns = $realtime - 2.0 * period_ns;
    if (!q_bvalid) begin
      error($sformatf("%s: no BVALID within %0d axil_clk edges", what, BRIDGE_EDGES));
    end
    else if (q_bresp != OKAY) begin
      error($sformatf("%s: BRESP %0d", what, q_bresp));
    end
    else begin
      withheld_write = 1;
    end
  endtask

  // ready raised between edges, the response taken at the first edge with its valid
  task automatic bridge_take_read(input string what, input logic [31:0] value);
    bit got;
    withheld_read = 0;
    @(negedge clk);
    s_axil_rready = 1'b1;
    got = 0;
    for (int n = 0; n < BRIDGE_EDGES && !got; n++) begin
      bridge_edge();
      if (q_rvalid) begin
        got = 1;
        if (q_rdata != value) begin
          error($sformatf("%s: RDATA 0x%08h, expected 0x%08h", what, q_rdata, value));
        end
      end
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
    if (!got) begin
      error($sformatf("%s: no read response", what));
    end
  endtask

  task automatic bridge_take_write(input string what);
    bit got;
    withheld_write = 0;
    @(negedge clk);
    s_axil_bready = 1'b1;
    got = 0;
    for (int n = 0; n < BRIDGE_EDGES && !got; n++) begin
      bridge_edge();
      if (q_bvalid) begin
        got = 1;
        if (q_bresp != OKAY) begin
          error($sformatf("%s: BRESP %0d", what, q_bresp));
        end
      end
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
    if (!got) begin
      error($sformatf("%s: no write response", what));
    end
  endtask

  // a write acts at the edge at which BVALID rises unless the core reset holds the
  // registers there. They are held from the first edge after rst_n falls to the edge at
  // which the core leaves reset, three edges before s_axil_phase first rises
  function automatic bit held_in_reset(real rise_ns);
    return rise_ns > reset_first_edge_ns - 0.01 && rise_ns < phase_edge0_ns - 6.0 * period_ns + 0.01;
  endfunction

  localparam logic [31:0] ID_VALUE = 32'h45464531;

  task automatic core_reset_bridge();
    logic [31:0] expected;
    int edges_high;
    withheld_read = 0;
    withheld_write = 0;

    // read response held over the reset, a write offered in it
    bridge_offer("read of ID", 0, 0, 1, 16'd0, 32'd0, REG_ID);
    withhold_read("read of ID", ID_VALUE);
    repeat (2) bridge_edge();
    core_reset_pulse(4);
    wait_reset_edges(2);
    bridge_offer("write of ITER_LIMIT offered in the core reset", 1, 1, 0, REG_ITER_LIMIT, 32'd5, 16'd0);
    bridge_until_running();
    expect_taken_at_rise("write address of ITER_LIMIT offered in the core reset", bridge_aw_ns);
    expect_taken_at_rise("write data of ITER_LIMIT offered in the core reset", bridge_w_ns);
    repeat (2) bridge_edge();
    bridge_take_read("read of ID withheld through the core reset", ID_VALUE);
    bridge_take_write("write of ITER_LIMIT offered in the core reset");
    expect_read(REG_ITER_LIMIT, 32'd5, "ITER_LIMIT written in the core reset");

    // write response held over the reset, a read offered in it
    bridge_offer("write of LLR_GAIN", 1, 1, 0, REG_LLR_GAIN, 32'h0000_5A5A, 16'd0);
    withhold_write("write of LLR_GAIN");
    repeat (2) bridge_edge();
    core_reset_pulse(9);
    wait_reset_edges(2);
    bridge_offer("read of ITER_LIMIT offered in the core reset", 0, 0, 1, 16'd0, 32'd0, REG_ITER_LIMIT);
    bridge_until_running();
    expect_taken_at_rise("read of ITER_LIMIT offered in the core reset", bridge_ar_ns);
    repeat (2) bridge_edge();
    bridge_take_write("write of LLR_GAIN withheld through the core reset");
    bridge_take_read("read of ITER_LIMIT offered in the core reset", 32'd12);
    expect_read(REG_LLR_GAIN, 32'd0, "LLR_GAIN written before the core reset");

    // write address taken before the reset, data sent five edges after it
    bridge_offer("write address of LLR_GAIN", 1, 0, 0, REG_LLR_GAIN, 32'd0, 16'd0);
    bridge_edge();
    core_reset_pulse(12);
    edges_high = 0;
    while (edges_high < 5) begin
      bridge_edge();
      edges_high += rst_n ? 1 : 0;
    end
    @(negedge clk);
    bridge_until_running();
    bridge_offer("write data owed to LLR_GAIN", 0, 1, 0, 16'd0, 32'h0000_BEEF, 16'd0);
    withhold_write("write of LLR_GAIN completed after the core reset");
    if (held_in_reset(valid_rise_ns)) begin
      error($sformatf("write of LLR_GAIN completed after the core reset: BVALID rose at %0.3f ns, in the reset", valid_rise_ns));
    end
    bridge_take_write("write of LLR_GAIN completed after the core reset");
    axil_write(REG_LLR_OFFSET, 32'h0000_1234);
    expect_read(REG_LLR_OFFSET, 32'h0000_1234, "LLR_OFFSET written after the owed data");
    expect_read(REG_LLR_GAIN, 32'h0000_BEEF, "LLR_GAIN from the write completed after the core reset");
    axil_write(REG_ITER_LIMIT, 32'd7);
    expect_read(REG_ITER_LIMIT, 32'd7, "ITER_LIMIT written after the owed data");
    axil_write(REG_LLR_OFFSET, 32'h0000_5678);
    expect_read(REG_LLR_OFFSET, 32'h0000_5678, "LLR_OFFSET written again");

    // write address taken before the reset, data sent in it
    bridge_offer("write address of LLR_OFFSET", 1, 0, 0, REG_LLR_OFFSET, 32'd0, 16'd0);
    bridge_edge();
    core_reset_pulse(7);
    wait_reset_edges(2);
    bridge_offer("write data owed to LLR_OFFSET, sent in the core reset", 0, 1, 0, 16'd0, 32'h0000_C0DE, 16'd0);
    withhold_write("write of LLR_OFFSET completed in the core reset");
    bridge_until_running();
    if (bridge_w_ns < 0.0 || bridge_w_ns > phase_edge0_ns - 0.01) begin
      error($sformatf("write data owed to LLR_OFFSET taken at %0.3f ns, not before s_axil_phase first rose at %0.3f ns",
                      bridge_w_ns, phase_edge0_ns));
    end
    expected = held_in_reset(valid_rise_ns) ? 32'd0 : 32'h0000_C0DE;
    $display("write of LLR_OFFSET: data taken at %0.3f ns, BVALID rose at %0.3f ns, so LLR_OFFSET 0x%08h", bridge_w_ns,
             valid_rise_ns, expected);
    repeat (2) bridge_edge();
    bridge_take_write("write of LLR_OFFSET completed in the core reset");
    expect_read(REG_LLR_OFFSET, expected, "LLR_OFFSET after a write completed in the core reset");
    expect_read(REG_ITER_LIMIT, 32'd12, "ITER_LIMIT after the core reset");
  endtask

  logic [31:0] first_read_value;

  // finish an access whose valids are up, checking that the next edge takes it
  task automatic complete_first_access(string which);
    int got;
    first_read_value = 32'd0;
    @(posedge aclk);
    if (!(q_arready && q_awready && q_wready)) begin
      error($sformatf("%s: the first access was not accepted on the first edge (arready %0d awready %0d wready %0d)",
                      which, q_arready, q_awready, q_wready));
    end
    for (int n = 0; n < 20 && (s_axil_arvalid || s_axil_awvalid || s_axil_wvalid); n++) begin
      if (n > 0) begin
        @(posedge aclk);
      end
      @(negedge clk);
      if (q_arready) begin
        s_axil_arvalid = 1'b0;
      end
      if (q_awready) begin
        s_axil_awvalid = 1'b0;
      end
      if (q_wready) begin
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    got = 0;
    for (int n = 0; n < 20 && got != 3; n++) begin
      @(posedge aclk);
      if (q_rvalid && s_axil_rready) begin
        got |= 1;
        first_read_value = q_rdata;
      end
      if (q_bvalid && s_axil_bready) begin
        got |= 2;
        if (q_bresp != OKAY) begin
          error($sformatf("%s: first write got BRESP %0d", which, q_bresp));
        end
      end
      @(negedge clk);
      s_axil_rready = !(got & 1);
      s_axil_bready = !(got & 2);
    end
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    if (got != 3) begin
      error($sformatf("%s: the first access got no response", which));
    end
  endtask

  task automatic test_axil_reset();
    longint stop_at;
    longint frames_before;
    longint frames_after;
    int records_before;
    watchdog_cycles = 40000;
    power_on();
    begin_scenario("waterfall");
    poll_frames_until(run_until(sb.run_start_cycle + 3000), 0);

    // a read under way and a write address waiting when the reset comes
    read_counter(REG_FRAMES_LO, frames_before);
    records_before = sb.records_total;
    @(negedge clk);
    s_axil_araddr = REG_FRAMES_LO;
    s_axil_arvalid = 1'b1;
    @(posedge aclk);
    while (!q_arready) begin
      @(posedge aclk);
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_awaddr = REG_LLR_GAIN;
    s_axil_awvalid = 1'b1;
    s_axil_aresetn = 1'b0;
    axil_epoch++;
    repeat (5) @(posedge aclk);
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_aresetn = 1'b1;
    @(posedge aclk);

    // first access in the first cycle after the reset ends
    @(negedge clk);
    s_axil_araddr = REG_ITER_LIMIT;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = REG_LLR_OFFSET;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = sb.run_cfg[48];
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    complete_first_access("s_axil_aresetn");
    if (first_read_value != {28'd0, sb.run_cfg[50][3:0]}) begin
      error($sformatf("ITER_LIMIT reads %0d after s_axil_aresetn, written %0d", first_read_value, sb.run_cfg[50][3:0]));
    end

    // registers, partitions and collector untouched
    expect_read(REG_FRAMES_HI, 32'd0, "holding register after s_axil_aresetn");
    expect_read(REG_CTRL, 32'h1, "CTRL after s_axil_aresetn");
    expect_read(REG_LLR_OFFSET, {16'd0, sb.run_cfg[48][15:0]}, "LLR_OFFSET after s_axil_aresetn");
    expect_read(REG_LLR_GAIN, {16'd0, sb.run_cfg[49][15:0]}, "LLR_GAIN after s_axil_aresetn");
    read_counter(REG_FRAMES_LO, frames_after);
    if (frames_after < frames_before) begin
      error($sformatf("FRAMES went from %0d to %0d over s_axil_aresetn", frames_before, frames_after));
    end
    poll_frames_until(run_until(sb.run_start_cycle + 7000), 0);
    pause_and_account("after s_axil_aresetn");
    if (sb.records_total == records_before) begin
      error("no record after s_axil_aresetn");
    end
  endtask

  // the stream is held from the START, so the log fills to each partition's quota of two
  // entries and the partitions that run ahead wait with their credit held back
  task automatic test_backpressure();
    longint stop_at;
    longint span;
    longint frames_mid;
    longint frames_end;
    logic [31:0] status;
    int most_log;
    int at_quota;
    watchdog_cycles = 60000;
    power_on();
    m_axis_tready = 1'b0;
    begin_scenario("waterfall");
    span = run_until(sb.run_start_cycle + 16000) - sb.run_start_cycle;

    // one long stretch
    most_log = 0;
    stop_at = sb.run_start_cycle + span * 16 / 20;
    while (now() < stop_at) begin
      axil_read(REG_STATUS, status);
      if (int'(status[20:16]) > most_log) begin
        most_log = int'(status[20:16]);
      end
      if (status[20:16] > 16) begin
        error($sformatf("LOG_COUNT %0d", status[20:16]));
      end
      wait_cycles(100);
    end
    read_counter(REG_FRAMES_LO, frames_mid);
    wait_until_cycle(sb.run_start_cycle + span * 18 / 20);
    read_counter(REG_FRAMES_LO, frames_end);
    $display("back-pressure: LOG_COUNT up to %0d, FRAMES %0d then %0d", most_log, frames_mid, frames_end);
    set_run(0);
    wait_cycles(300);
    sb.switch_if_due(now());
    account("quota", write_accept_cycle + 64, head_partition(), 2, 0);
    at_quota = sb.at_quota();
    $display("back-pressure: %0d partitions at their quota of two log entries, record at the head from partition %0d",
             at_quota, head_partition());
    if (at_quota != sb.parts) begin
      error($sformatf("back-pressure: %0d of %0d partitions reached their quota", at_quota, sb.parts));
    end
    if (most_log > 2 * sb.parts) begin
      error($sformatf("back-pressure: LOG_COUNT reached %0d, two entries a partition give %0d", most_log, 2 * sb.parts));
    end
    if (frames_end != frames_mid && at_quota == sb.parts) begin
      error("FRAMES still counting with every partition at its quota");
    end

    // then short bursts; the partitions lost time at their quota
    floor_on = 0;
    set_run(1);
    stop_at = run_until(now() + span);
    while (now() < stop_at) begin
      m_axis_tready = ~m_axis_tready;
      wait_cycles(1 + ($urandom % 40));
    end
    pause_and_account("back-pressure");
  endtask

  // START in mid-run, with frame 0's reports of every partition on their way
  task automatic test_start();
    longint report_offset [0:MAX_PARTS - 1];
    longint offsets [0:3];
    int seen;
    longint value;
    logic [31:0] data;
    watchdog_cycles = 90000;
    power_on();

    // offsets of frame 0's reports from the START
    begin_scenario("workload");
    seen = 0;
    while (seen < sb.parts && now() < sb.run_start_cycle + 4000) begin
      read_counter(REG_FRAMES_LO, value);
      while (seen < value && seen < sb.parts) begin
        report_offset[seen] = read_accept_cycle - sb.run_start_cycle;
        seen++;
      end
    end
    if (seen < sb.parts) begin
      error("start: frame 0 was not reported by every partition within 4000 cycles");
      return;
    end
    $display("start: frame 0 reports read %0d to %0d cycles after START", report_offset[0], report_offset[sb.parts - 1]);
    offsets = '{report_offset[0] - 12, report_offset[0] - 6, report_offset[0], report_offset[sb.parts / 2] - 6};

    // restarts that cut into the reports; the statistics are cleared each time
    for (int i = 0; i < 4; i++) begin
      longint restart;
      start_staged(1);
      restart = sb.run_start_cycle;
      wait_until_cycle(restart + offsets[i]);
      start_staged(1);
      wait_cycles(300);
      read_counter(REG_FRAMES_LO, value);
      if (value != 0) begin
        error($sformatf("start: FRAMES %0d 300 cycles after a START that met reports", value));
      end
      axil_read(REG_STATUS, data);
      if (data[20:16] != 0) begin
        error($sformatf("start: LOG_COUNT %0d after START", data[20:16]));
      end
    end
    poll_frames_until(sb.run_start_cycle + 2600, 0);
    pause_and_account("after the restarts");

    // START while paused clears every statistic; the run restarts from frame 0
    start_staged(0);
    wait_cycles(50);
    sb.switch_if_due(now());
    read_statistics();
    if (sb.stat_frames != 0 || sb.stat_log != 0) begin
      error($sformatf("start: FRAMES %0d, LOG_COUNT %0d after START", sb.stat_frames, sb.stat_log));
    end
    for (int p = 0; p < sb.parts; p++) begin
      if (sb.reports_read[p] != 0) begin
        error($sformatf("start: REPORTS of partition %0d reads %0d after START", p, sb.reports_read[p]));
      end
    end
    for (int b = 0; b < BINS; b++) begin
      if (sb.stat_err[b] != 0 || sb.stat_syn[b] != 0) begin
        error($sformatf("start: histogram bin %0d not cleared", b));
      end
    end
    expect_read(REG_CTRL, 32'h0, "CTRL after START with RUN 0");
    wait_cycles(1000);
    set_run(1);
    poll_frames_until(now() + 3000, 0);

    // a new configuration written while running waits for the next START
    load_scenario("limit2");
    configure_staged();
    expect_read(REG_ITER_LIMIT, sb.staged_cfg[50] & 32'hF, "ITER_LIMIT written during a run");
    poll_frames_until(now() + 1500, 0);
    pause_and_account("start, before the new configuration acts");
    start_staged(1);
    poll_frames_until(run_until(sb.run_start_cycle + 40000), 0);
    pause_and_account("limit2");
    sb.check_reporting("limit2");
  endtask

  // ITER_LIMIT 0 is taken as 1, which changes no report of a scenario whose frames
  // all stop within four updates
  task automatic test_floor();
    watchdog_cycles = 50000;
    power_on();
    load_scenario("floor");
    if (sb.most_updates_staged() > 4) begin
      error($sformatf("floor: a frame takes %0d updates, so ITER_LIMIT 0 would change it", sb.most_updates_staged()));
    end
    limit_written = 0;
    configure_staged();
    limit_written = -1;
    expect_read(REG_ITER_LIMIT, 32'd0, "ITER_LIMIT 0");
    start_staged(1);
    poll_frames_until(run_until(sb.run_start_cycle + 15000), 0);
    pause_and_account("floor");
    sb.check_reporting("floor");
    sb.check_partitions_differ();

    // the noisiest channel: records that carry 512 or more residual errors
    begin
      int wide;
      wide = 0;
      begin_scenario("noisiest");
      poll_frames_until(run_until(sb.run_start_cycle + 9000), 0);
      pause_and_account("noisiest");
      sb.check_reporting("noisiest");
      for (int p = 0; p < sb.parts; p++) begin
        for (int k = 0; k < sb.frames_n; k++) begin
          if (sb.record_seen[p][k] && sb.expected[p][k][10:0] >= 11'd512) begin
            wide++;
          end
        end
      end
      $display("noisiest: %0d records, %0d of them with 512 or more residual errors", sb.records_total, wide);
      if (wide == 0) begin
        error("noisiest: no record with 512 or more residual errors");
      end
    end

    // samples planted by seed in frame 0 of partitions 0 to 4, from the smallest values of
    // u0, at the sign change of a channel LLR and at a carry of the root into its bit 4;
    // every frame fails, so frame 0 of every partition must leave its record
    begin_scenario("tail");
    poll_frames_until(run_until(sb.run_start_cycle + 4000), 0);
    pause_and_account("tail");
    sb.check_reporting("tail");
    for (int p = 0; p < sb.parts; p++) begin
      if (!sb.record_seen[p][0]) begin
        error($sformatf("tail: no record of frame 0 of partition %0d", p));
      end
    end

    // LLR_OFFSET 0 leaves about half the hard decisions at one, so most columns of a pass
    // count 32 or more of them
    begin_scenario("unbiased");
    poll_frames_until(run_until(sb.run_start_cycle + 3000), 0);
    pause_and_account("unbiased");
    sb.check_reporting("unbiased");
    for (int p = 0; p < sb.parts; p++) begin
      if (!sb.record_seen[p][0] || !sb.record_seen[p][1]) begin
        error($sformatf("unbiased: no record of frame 0 or 1 of partition %0d", p));
      end
    end
  endtask

  // memory BIST
  task automatic bist_once(input logic [3:0] backgrounds, output longint duration, output logic [63:0] fails,
                           output logic [31:0] status);
    longint started;
    logic [31:0] low;
    logic [31:0] high;
    axil_write(REG_BIST_CTRL, {20'd0, backgrounds, 8'd1});
    started = write_accept_cycle;
    wait_cycles(8);
    if (bist_done) begin
      error("bist_done still 1 after BIST_CTRL.START");
    end
    expect_read(REG_BIST_CTRL, {20'd0, backgrounds, 8'd0}, "BIST_CTRL after START");
    axil_read(REG_BIST_STATUS, status);
    if (status[0]) begin
      error("BIST_STATUS.DONE still 1 after BIST_CTRL.START");
    end
    while (!bist_done && now() < started + 100000) begin
      @(negedge clk);
    end
    if (!bist_done) begin
      error($sformatf("BIST with backgrounds 0x%0h did not finish", backgrounds));
    end
    duration = now() - started;
    wait_cycles(8);
    axil_read(REG_BIST_STATUS, status);
    axil_read(REG_BIST_FAIL_LO, low);
    axil_read(REG_BIST_FAIL_HI, high);
    fails = {high, low};
    if (!status[0]) begin
      error("BIST_STATUS.DONE is 0 with bist_done 1");
    end
    if (status[31:16] != 0 || status[7:1] != 0) begin
      error($sformatf("BIST_STATUS 0x%08h has unmapped bits set", status));
    end
    if (status[15:8] != bist_fail) begin
      error($sformatf("BIST_STATUS fail bits 0x%02h, bist_fail pins 0x%02h", status[15:8], bist_fail));
    end
    for (int p = 0; p < MAX_PARTS; p++) begin
      if (status[8 + p] != |fails[8 * p +: 8]) begin
        error($sformatf("BIST_STATUS bit %0d disagrees with BIST_FAIL", 8 + p));
      end
      if (p >= sb.parts && (status[8 + p] || bist_fail[p] || fails[8 * p +: 8] != 8'd0)) begin
        error($sformatf("absent partition %0d: BIST_STATUS bit %0d, bist_fail bit %0d, BIST_FAIL byte 0x%02h", p,
                        status[8 + p], bist_fail[p], fails[8 * p +: 8]));
      end
    end
    $display("BIST backgrounds 0x%0h: %0d cycles, BIST_STATUS 0x%08h, BIST_FAIL 0x%016h", backgrounds, duration, status, fails);
  endtask

  task automatic test_bist();
    longint duration;
    longint single;
    logic [63:0] fails;
    logic [31:0] status;
    logic [63:0] expected_fail;
    int expect_part;
    int expect_macro;
    bit bridge;
    bit every;
    watchdog_cycles = 150000;
    bist_mode = 1'b1;
    expect_part = -1;
    expect_macro = 0;
    bridge = $test$plusargs("bist_bridge");
    void'($value$plusargs("bist_part=%d", expect_part));
    void'($value$plusargs("bist_macro=%d", expect_macro));
    every = $test$plusargs("bist_every");
    power_on();
    if (expect_part >= sb.parts) begin
      error($sformatf("bist_part=%0d, CONFIG gives %0d partitions", expect_part, sb.parts));
    end
    expected_fail = (expect_part >= 0) ? (64'd1 << (8 * expect_part + expect_macro)) : 64'd0;
    if (every) begin
      for (int p = 0; p < sb.parts; p++) begin
        expected_fail[8 * p + expect_macro] = 1'b1;
      end
    end

    // every background, then each alone
    bist_once(4'hF, duration, fails, status);
    if (fails != expected_fail) begin
      error($sformatf("BIST with every background: BIST_FAIL 0x%016h, expected 0x%016h", fails, expected_fail));
    end
    if (bist_fail != (every ? 8'((1 << sb.parts) - 1) : (expect_part >= 0) ? (8'd1 << expect_part) : 8'd0)) begin
      error($sformatf("bist_fail pins 0x%02h", bist_fail));
    end
    single = 0;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] wanted;
      bist_once(4'(1 << i), single, fails, status);
      wanted = (bridge && i < 2) ? 64'd0 : expected_fail;
      if (fails != wanted) begin
        error($sformatf("BIST with background %0d alone: BIST_FAIL 0x%016h, expected 0x%016h", i, fails, wanted));
      end
      if (single * 3 > duration) begin
        error($sformatf("BIST with one background took %0d cycles, with four %0d", single, duration));
      end
    end

    // a START while the engines run starts them again
    if (expect_part < 0 && !every) begin
      longint second;
      axil_write(REG_BIST_CTRL, 32'h0000_0101);
      wait_cycles(int'(single / 2));
      axil_write(REG_BIST_CTRL, 32'h0000_0101);
      second = write_accept_cycle;
      while (!bist_done && now() < second + 100000) begin
        @(negedge clk);
      end
      if (now() < second + single - 16) begin
        error($sformatf("BIST finished %0d cycles after a second START, one run takes %0d", now() - second, single));
      end
      wait_cycles(8);
      expect_read(REG_BIST_STATUS, 32'h1, "BIST_STATUS after a restarted BIST");
    end
  endtask

  // pin defaults and the test; rst_n starts high so that power_on's fall, after every process has
  // started, is an edge: a power-up reset that is low from time 0 gives the synchronizer's asynchronous
  // clear no edge, so its registers kept their random start until the first axil_clk edge, and a gate
  // simulation from such a start saw s_axil_phase high at the fourth edge
  initial begin
    rst_n = 1'b1;
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 16'd0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'h0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 16'd0;
    s_axil_rready = 1'b0;
    m_axis_tready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_mode = 1'b0;
    scan_clk = 1'b0;
    scan_in = 4'd0;
    sb = new();
    floor_on = 1;
    limit_written = -1;
    watchdog_cycles = 40000;
    axil_timeout = 400;
    axil_epoch = 0;
    phase_state = 0;
    phase_last = 1'b0;
    phase_edge0_ns = 0.0;
    reset_edges = 0;
    high_edges = 0;
    reset_first_edge_ns = 0.0;
    refused_edge_ns = -1.0;
    reset_low_cycles = 0;
    last_aedge_ns = 0.0;
    hold_known = 0;
    last_aresetn = 1'b1;
    forward_edge_ns = -1.0;
    forward_bad = 0;
    have_head = 0;
    stream_known = 0;
    stream_beats = 0;
    tvalid_reset_reported = 0;
    absent_fail_reported = 0;
    sb.stop();
    sb.records_total = 0;
    run_paused = 0;
    pause_began = -1;
    poll_on = 0;
    poll_reads = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_wait = 0;
    r_wait = 0;
    after_aedge = 1;
    between_reported = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    #0.001;
    $display("test %s, clk period %0.3f ns", test, period_ns);
    case (test)
      "workload": test_workload();
      "peak": test_peak();
      "idle": test_idle();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "backpressure": test_backpressure();
      "start": test_start();
      "floor": test_floor();
      "bist": test_bist();
      default: error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
