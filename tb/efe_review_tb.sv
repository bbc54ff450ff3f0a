`timescale 1ns/1ps

module efe_review_tb;

  import efe_tb_pkg::*;

  localparam logic [15:0] REG_CONFIG = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_LLR_OFFSET = 16'h0010;
  localparam logic [15:0] REG_LLR_GAIN = 16'h0014;
  localparam logic [15:0] REG_ITER_LIMIT = 16'h0018;
  localparam logic [15:0] REG_BIST_CTRL = 16'h0020;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0024;
  localparam logic [15:0] REG_FRAMES_LO = 16'h0040;
  localparam logic [15:0] REG_SEED = 16'h0100;
  localparam logic [15:0] REG_HIST_ERR = 16'h0200;
  localparam logic [15:0] REG_HIST_SYN = 16'h0300;
  localparam logic [15:0] REG_REPORTS = 16'h0500;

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

  function automatic longint now();
    return longint'($floor($realtime / period_ns - 0.49));
  endfunction

  // outputs as they stood before the next edge
  logic q_awready;
  logic q_wready;
  logic q_bvalid;
  logic [1:0] q_bresp;
  logic q_arready;
  logic q_rvalid;
  logic [31:0] q_rdata;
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
    q_tvalid = m_axis_tvalid;
    q_tlast = m_axis_tlast;
    q_tdata = m_axis_tdata;
  end

  // errors and the verdict
  int errors;
  string first_error;
  string test;
  longint watchdog_cycles;

  function automatic void error(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (first_error == "") begin
      first_error = text;
    end
  endfunction

  always @(negedge clk) begin
    if (now() > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test, now());
      $finish;
    end
    if (errors >= 30) begin
      $display("BENCH FAIL %s (%0d errors, stopped)", first_error, errors);
      $finish;
    end
  end

  task automatic abort(string text);
    $display("BENCH FAIL %s", text);
    $finish;
    forever @(negedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input longint when);
    while (now() < when) begin
      @(negedge clk);
    end
  endtask

  // AXI4-Lite master, one access at a time
  longint accept_cycle;

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data);
    bit aw_done;
    bit w_done;
    int n;
    @(negedge clk);
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    aw_done = 0;
    w_done = 0;
    n = 0;
    while (!(aw_done && w_done)) begin
      @(posedge aclk);
      n++;
      if (s_axil_awvalid && q_awready) begin
        aw_done = 1;
        accept_cycle = now();
      end
      if (s_axil_wvalid && q_wready) begin
        w_done = 1;
        accept_cycle = now();
      end
      @(negedge clk);
      s_axil_awvalid = s_axil_awvalid && !aw_done;
      s_axil_wvalid = s_axil_wvalid && !w_done;
      if (n > 200) begin
        error($sformatf("write of 0x%08h to 0x%04h not accepted", data, addr));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    s_axil_bready = 1'b1;
    n = 0;
    forever begin
      @(posedge aclk);
      n++;
      if (q_bvalid) begin
        if (q_bresp != 2'b00) begin
          error($sformatf("write of 0x%08h to 0x%04h: BRESP %0d", data, addr, q_bresp));
        end
        break;
      end
      if (n > 200) begin
        error($sformatf("write of 0x%08h to 0x%04h got no response", data, addr));
        break;
      end
    end
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data);
    int n;
    data = 32'd0;
    @(negedge clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    n = 0;
    forever begin
      @(posedge aclk);
      n++;
      if (q_arready) begin
        break;
      end
      if (n > 200) begin
        error($sformatf("read of 0x%04h not accepted", addr));
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    n = 0;
    forever begin
      @(posedge aclk);
      n++;
      if (q_rvalid) begin
        data = q_rdata;
        break;
      end
      if (n > 200) begin
        error($sformatf("read of 0x%04h got no data", addr));
        break;
      end
    end
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic read_pair(input logic [15:0] addr, output longint value);
    logic [31:0] low;
    logic [31:0] high;
    axil_read(addr, low);
    axil_read(addr + 16'd4, high);
    value = {high, low};
  endtask

  // stream monitor: each record with the cycle at which its first beat was offered
  localparam int MAX_RECORDS = 512;
  logic [63:0] record_head [MAX_RECORDS];
  logic [63:0] record_report [MAX_RECORDS];
  longint record_offered [MAX_RECORDS];
  int record_count;
  logic [63:0] head_beat;
  bit have_head;
  bit offering;
  longint offered_cycle;
  longint head_offered;
  bit stream_known;
  logic last_tvalid;
  logic last_tready;
  logic last_tlast;
  logic [63:0] last_tdata;

  always @(posedge clk) begin
    if (!rst_n) begin
      have_head = 0;
      offering = 0;
      stream_known = 0;
    end
    else begin
      if (stream_known && last_tvalid && !last_tready) begin
        if (!q_tvalid || q_tdata != last_tdata || q_tlast != last_tlast) begin
          error($sformatf("stream beat changed without tready: was 0x%016h, now valid %0d 0x%016h", last_tdata, q_tvalid,
                          q_tdata));
        end
      end
      if (q_tvalid && !have_head && !offering) begin
        offering = 1;
        offered_cycle = now();
      end
      if (q_tvalid && m_axis_tready) begin
        if (!have_head) begin
          if (q_tlast) begin
            error($sformatf("record head 0x%016h has tlast", q_tdata));
          end
          head_beat = q_tdata;
          head_offered = offered_cycle;
          have_head = 1;
          offering = 0;
        end
        else begin
          if (!q_tlast) begin
            error($sformatf("second beat 0x%016h of a record has no tlast", q_tdata));
          end
          if (record_count < MAX_RECORDS) begin
            record_head[record_count] = head_beat;
            record_report[record_count] = q_tdata;
            record_offered[record_count] = head_offered;
            record_count++;
          end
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

  // scenario from tests/cases
  int parts;
  int frames_n;
  int frames_used;
  string scenario;
  logic [31:0] cfg [52];
  logic [63:0] report_file [MAX_PARTS * MAXN];

  function automatic logic [63:0] expected(int p, int k);
    return report_file[p * frames_n + k];
  endfunction

  task automatic load_scenario(string name);
    int handle;
    string path;
    scenario = name;
    path = {"tests/cases/", name, ".cfg.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort({"missing ", path});
    end
    $fclose(handle);
    $readmemh(path, cfg);
    frames_n = int'(cfg[51]);
    frames_used = (frames_n < 4) ? frames_n : 4;
    if (frames_n < 1 || frames_n > MAXN) begin
      abort($sformatf("%s gives N = %0d", path, frames_n));
    end
    path = {"tests/cases/", name, ".reports.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort({"missing ", path});
    end
    $fclose(handle);
    $readmemh(path, report_file, 0, MAX_PARTS * frames_n - 1);
  endtask

  task automatic configure(input logic [31:0] limit);
    for (int p = 0; p < parts; p++) begin
      for (int k = 0; k < 6; k++) begin
        axil_write(REG_SEED + 16'(32 * p + 4 * k), cfg[6 * p + k]);
      end
    end
    axil_write(REG_LLR_OFFSET, cfg[48]);
    axil_write(REG_LLR_GAIN, cfg[49]);
    axil_write(REG_ITER_LIMIT, limit);
  endtask

  task automatic power_on();
    logic [31:0] data;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    @(posedge aclk);
    @(negedge clk);
    s_axil_aresetn = 1'b1;
    wait_cycles(40);
    axil_read(REG_CONFIG, data);
    if (data < 1 || data > MAX_PARTS) begin
      abort($sformatf("CONFIG reads 0x%08h", data));
    end
    parts = int'(data);
  endtask

  // a run: CTRL.START, then the records that belong to it
  longint start_cycle;
  int first_record;
  int old_records;

  task automatic start_run(input bit run);
    axil_write(REG_CTRL, run ? 32'h3 : 32'h2);
    start_cycle = accept_cycle;
    record_count = 0;
    first_record = 0;
    old_records = 0;
  endtask

  // a record offered before the collector can have seen the START belongs to the run before
  function automatic bit record_of_run(int i);
    return record_offered[i] > start_cycle + 8;
  endfunction

  // frame starts of the reference run, as counted from its START
  longint reference_stamp [MAX_PARTS][MAXN];
  longint reference_offered [MAX_PARTS][MAXN];
  bit reference_known [MAX_PARTS][MAXN];

  // the run's records against the case file: every failed frame in order, frame numbers
  // increasing, and each stamp either the reference run's or, once frames are delayed
  // by a pause, the reference's plus one fixed shift
  localparam int EXACT = 0;
  localparam int SHIFTED = 1;
  localparam int LATER = 2;

  int seen [MAX_PARTS];
  longint run_shift;

  task automatic check_records(input string where, input int stamp_rule, input bit learn);
    int next_frame [MAX_PARTS];
    longint last_delta [MAX_PARTS];
    logic [62:0] last_number;
    bit have_number;
    have_number = 0;
    run_shift = 0;
    old_records = 0;
    for (int p = 0; p < MAX_PARTS; p++) begin
      next_frame[p] = 0;
      last_delta[p] = 0;
      seen[p] = 0;
    end
    for (int i = first_record; i < record_count; i++) begin
      int p;
      int k;
      longint stamp;
      logic [62:0] number;
      if (!record_of_run(i)) begin
        old_records++;
        $display("%s: record 0x%016h 0x%016h offered at cycle %0d, before the START at %0d", where, record_head[i],
                 record_report[i], record_offered[i], start_cycle);
        continue;
      end
      p = int'(record_head[i][62:60]);
      stamp = longint'(record_head[i][59:0]);
      number = {record_head[i][59:0], record_head[i][62:60]};
      if (record_head[i][63] || p >= parts) begin
        error($sformatf("%s: record head 0x%016h", where, record_head[i]));
        continue;
      end
      if (have_number && number <= last_number) begin
        error($sformatf("%s: record of frame 0x%0h after frame 0x%0h", where, number, last_number));
      end
      last_number = number;
      have_number = 1;
      k = next_frame[p];
      while (k < frames_n && !failed(expected(p, k))) begin
        k++;
      end
      if (k >= frames_n) begin
        error($sformatf("%s: record of partition %0d beyond the %0d frames of %s", where, p, frames_n, scenario));
        continue;
      end
      next_frame[p] = k + 1;
      seen[p] = k + 1;
      if (record_report[i][37:0] != expected(p, k)[37:0]) begin
        error($sformatf("%s: partition %0d frame %0d report 0x%016h, expected 0x%016h in bits 37:0", where, p, k,
                        record_report[i], expected(p, k)));
      end
      if (updates_of(record_report[i]) > 48) begin
        error($sformatf("%s: partition %0d frame %0d reports %0d updates", where, p, k, updates_of(record_report[i])));
      end
      if (learn) begin
        reference_stamp[p][k] = stamp;
        reference_offered[p][k] = record_offered[i] - start_cycle;
        reference_known[p][k] = 1;
        if (stamp < longint'(NOISE_CYCLES) * (k + 1) - 32) begin
          error($sformatf("%s: partition %0d frame %0d stamped %0d, before its noise can be complete", where, p, k, stamp));
        end
      end
      else if (reference_known[p][k]) begin
        longint delta;
        delta = stamp - reference_stamp[p][k];
        case (stamp_rule)
          EXACT: begin
            if (delta != 0) begin
              error($sformatf("%s: partition %0d frame %0d stamped %0d, the reference run %0d", where, p, k, stamp,
                              reference_stamp[p][k]));
            end
          end
          SHIFTED: begin
            if (delta != 0 && run_shift == 0) begin
              run_shift = delta;
            end
            if (delta < last_delta[p] || (delta != 0 && delta != run_shift) || run_shift < 0 || run_shift > 40) begin
              error($sformatf("%s: partition %0d frame %0d stamped %0d, the reference run %0d, shift %0d (earlier frames %0d)",
                              where, p, k, stamp, reference_stamp[p][k], delta, last_delta[p]));
            end
            last_delta[p] = delta;
          end
          default: begin
            if (delta < 0 || delta > 20000) begin
              error($sformatf("%s: partition %0d frame %0d stamped %0d, the reference run %0d", where, p, k, stamp,
                              reference_stamp[p][k]));
            end
          end
        endcase
      end
    end
  endtask

  // pause, let the collector and the stream drain, then the counts: every report taken
  // once, and every failed one on the stream
  task automatic check_counts(input string where, input int frames_each);
    logic [31:0] status;
    longint frames;
    longint total;
    axil_write(REG_CTRL, 32'h0);
    wait_cycles(400);
    check_records(where, SHIFTED, 0);
    axil_read(REG_STATUS, status);
    read_pair(REG_FRAMES_LO, frames);
    total = 0;
    for (int p = 0; p < parts; p++) begin
      longint pair;
      read_pair(REG_REPORTS + 16'(8 * p), pair);
      total += pair[31:0];
      if (pair[31:0] != frames_each) begin
        error($sformatf("%s: REPORTS of partition %0d reads %0d, %0d frames made", where, p, pair[31:0], frames_each));
      end
      if (seen[p] != frames_each) begin
        error($sformatf("%s: partition %0d has records of %0d frames, %0d made", where, p, seen[p], frames_each));
      end
    end
    if (frames != total || frames != longint'(parts * frames_each)) begin
      error($sformatf("%s: FRAMES %0d, REPORTS add to %0d, %0d frames made", where, frames, total, parts * frames_each));
    end
    if (status[20:16] != 0) begin
      error($sformatf("%s: LOG_COUNT %0d with no frame in flight", where, status[20:16]));
    end
  endtask

  // reference run of the scenario, undisturbed, up to the end of its last frame
  longint last_start;
  longint run_end;

  task automatic reference_run();
    for (int p = 0; p < MAX_PARTS; p++) begin
      for (int k = 0; k < MAXN; k++) begin
        reference_known[p][k] = 0;
      end
    end
    start_run(1);
    wait_cycles(NOISE_CYCLES * frames_used + 400);
    check_records("reference", EXACT, 1);
    last_start = 0;
    for (int p = 0; p < parts; p++) begin
      for (int k = 0; k < frames_used; k++) begin
        if (!reference_known[p][k]) begin
          abort($sformatf("reference: frame %0d of partition %0d made no record", k, p));
        end
      end
      last_start = (reference_stamp[p][frames_used - 1] > last_start) ? reference_stamp[p][frames_used - 1] : last_start;
    end
    run_end = last_start + 300;
    $display("reference %s: frame 2 of partition 0 stamped %0d, last frame started by %0d", scenario,
             reference_stamp[0][2], last_start);
    check_counts("reference", frames_used);
  endtask

  // a pause of 20 cycles written at a chosen cycle of the run
  task automatic pause_at(input longint when);
    longint paused;
    wait_until_cycle(start_cycle + when - 1);
    axil_write(REG_CTRL, 32'h0);
    paused = accept_cycle;
    wait_until_cycle(paused + 17);
    axil_write(REG_CTRL, 32'h1);
    if (accept_cycle - paused != 20) begin
      error($sformatf("pause held %0d cycles", accept_cycle - paused));
    end
  endtask

  // partition 0's frame 2 in the run just checked: its stamp and when its record was
  // offered, against the reference run
  longint watched_stamp_delay;
  longint watched_offer_delay;

  task automatic watch_frame();
    watched_stamp_delay = -1;
    watched_offer_delay = -1;
    for (int i = first_record; i < record_count; i++) begin
      if (record_of_run(i) && record_head[i][62:60] == 3'd0 && record_report[i][37:0] == expected(0, 2)[37:0]) begin
        watched_stamp_delay = longint'(record_head[i][59:0]) - reference_stamp[0][2];
        watched_offer_delay = record_offered[i] - start_cycle - reference_offered[0][2];
      end
    end
  endtask

  // pause sweeps across the start and the end of partition 0's frame 2, one pause a run,
  // two cycles apart since every write lands on an axil_clk edge
  int sweep_from;
  int sweep_to;

  task automatic pause_sweep(input string what, input longint at, input bit by_stamp);
    int delayed;
    int undelayed;
    delayed = 0;
    undelayed = 0;
    for (longint offset = sweep_from; offset <= sweep_to; offset += 2) begin
      string where;
      longint delay;
      where = $sformatf("pause at %s %0d", what, offset);
      start_run(1);
      pause_at(at + offset);
      wait_until_cycle(start_cycle + run_end + 20);
      check_counts(where, frames_used);
      watch_frame();
      delay = by_stamp ? watched_stamp_delay : watched_offer_delay;
      if (delay == 0) begin
        undelayed++;
      end
      else if (delay > 0) begin
        delayed++;
      end
      $display("%s: written at run cycle %0d, shift %0d, frame 2 stamp delayed %0d, record %0d", where, at + offset,
               run_shift, watched_stamp_delay, watched_offer_delay);
    end
    if (delayed == 0 || undelayed == 0) begin
      error($sformatf("the pauses at the %s did not straddle it: %0d delayed it, %0d did not", what, delayed, undelayed));
    end
  endtask

  task automatic test_pause();
    longint frame_end;
    load_scenario("tail");
    configure(cfg[50]);
    reference_run();
    frame_end = reference_stamp[0][2] + 28 * (updates_of(expected(0, 2)) + 1) + 2;
    sweep_from = -6;
    sweep_to = 0;
    void'($value$plusargs("start_from=%d", sweep_from));
    void'($value$plusargs("start_to=%d", sweep_to));
    pause_sweep("frame start", reference_stamp[0][2], 1);
    sweep_from = -4;
    sweep_to = 2;
    void'($value$plusargs("end_from=%d", sweep_from));
    void'($value$plusargs("end_to=%d", sweep_to));
    pause_sweep("frame end", frame_end, 0);
  endtask

  // restarts and a core reset in mid-frame and in the gap with the log full
  task automatic test_restart();
    longint frame_start;
    load_scenario("tail");
    configure(cfg[50]);
    reference_run();
    frame_start = reference_stamp[0][2];

    // START while every partition decodes frame 2, whose stamp is queued
    for (int offset = 0; offset <= 60; offset += 20) begin
      string where;
      where = $sformatf("restart at frame start + %0d", offset);
      start_run(1);
      wait_until_cycle(start_cycle + frame_start + offset);
      start_run(1);
      wait_until_cycle(start_cycle + run_end + 20);
      check_counts(where, frames_used);
      check_records(where, EXACT, 0);
      if (old_records > 1) begin
        error($sformatf("%s: %0d records of the run before completed after the START", where, old_records));
      end
    end

    // core reset in mid-frame, then the run again from its configuration
    start_run(1);
    wait_until_cycle(start_cycle + frame_start + 40);
    power_on();
    configure(cfg[50]);
    start_run(1);
    wait_until_cycle(start_cycle + run_end + 20);
    check_counts("core reset", frames_used);
    check_records("core reset", EXACT, 0);
    if (old_records != 0) begin
      error($sformatf("core reset: %0d records of the run before after the reset", old_records));
    end

    // the stream held from the START: the log fills, each partition holds a report for
    // its credit and a finished frame behind it, and the START comes in that gap
    m_axis_tready = 1'b0;
    start_run(1);
    wait_until_cycle(start_cycle + reference_stamp[0][3] + 300);
    begin
      logic [31:0] status;
      axil_read(REG_STATUS, status);
      $display("held stream: LOG_COUNT %0d before the START", status[20:16]);
      if (status[20:16] < 2 * parts) begin
        error($sformatf("held stream: LOG_COUNT %0d, the log is not at its quota", status[20:16]));
      end
    end
    start_run(1);
    wait_cycles(100);
    m_axis_tready = 1'b1;
    wait_until_cycle(start_cycle + run_end + 20);
    check_counts("restart with the log full", frames_used);
    check_records("restart with the log full", EXACT, 0);
    if (old_records > 1) begin
      error($sformatf("restart with the log full: %0d records of the run before", old_records));
    end

    // again with the stream held for half the new run, then released
    m_axis_tready = 1'b0;
    start_run(1);
    wait_until_cycle(start_cycle + reference_stamp[0][3] + 300);
    start_run(1);
    wait_until_cycle(start_cycle + reference_stamp[0][3]);
    m_axis_tready = 1'b1;
    wait_until_cycle(start_cycle + run_end + 20);
    check_counts("restart with the log full, stream held after", frames_used);
    check_records("restart with the log full, stream held after", LATER, 0);
  endtask

  // records in increasing frame order, whatever their reports
  task automatic check_order(input string where);
    int matching;
    matching = 0;
    for (int i = first_record + 1; i < record_count; i++) begin
      if ({record_head[i][59:0], record_head[i][62:60]} <= {record_head[i - 1][59:0], record_head[i - 1][62:60]}) begin
        error($sformatf("%s: record head 0x%016h after 0x%016h", where, record_head[i], record_head[i - 1]));
      end
    end
    for (int i = first_record; i < record_count; i++) begin
      for (int k = 0; k < frames_n; k++) begin
        if (record_report[i][37:0] == expected(int'(record_head[i][62:60]), k)[37:0]) begin
          matching++;
          break;
        end
      end
    end
    $display("%s: %0d records since the START, %0d of them with a report of the case file", where,
             record_count - first_record, matching);
  endtask

  // BIST requested in mid-frame
  task automatic bist_run(input string where);
    longint began;
    logic [31:0] status;
    axil_write(REG_BIST_CTRL, 32'h0000_0F01);
    began = accept_cycle;
    while (!bist_done || now() < began + 20) begin
      @(negedge clk);
      if (now() > began + 60000) begin
        error($sformatf("%s: bist_done not set after 60,000 cycles", where));
        break;
      end
    end
    wait_cycles(8);
    axil_read(REG_BIST_STATUS, status);
    if (status != 32'h1 || bist_fail != 8'd0) begin
      error($sformatf("%s: BIST_STATUS 0x%08h, bist_fail 0x%02h", where, status, bist_fail));
    end
    $display("%s: BIST done after %0d cycles", where, now() - began);
  endtask

  task automatic test_bist();
    longint frame_start;
    load_scenario("tail");
    configure(cfg[50]);
    reference_run();
    frame_start = reference_stamp[0][2];

    // outside memory BIST mode the start is ignored and the run goes on undisturbed
    start_run(1);
    wait_until_cycle(start_cycle + frame_start + 40);
    axil_write(REG_BIST_CTRL, 32'h0000_0F01);
    wait_until_cycle(start_cycle + run_end + 20);
    check_counts("BIST start outside BIST mode", frames_used);
    check_records("BIST start outside BIST mode", EXACT, 0);
    if (bist_done) begin
      error("bist_done set by a BIST start outside BIST mode");
    end

    // while running, then CTRL.START
    start_run(1);
    wait_until_cycle(start_cycle + frame_start + 40);
    bist_mode = 1'b1;
    bist_run("BIST while running");
    bist_mode = 1'b0;
    wait_cycles(20);
    start_run(1);
    wait_until_cycle(start_cycle + run_end + 20);
    check_counts("START after a BIST while running", frames_used);
    check_records("START after a BIST while running", EXACT, 0);

    // while paused, resumed without CTRL.START, whose outcome is not defined; the
    // stream rules hold and the START that follows gives the case file again
    start_run(1);
    wait_until_cycle(start_cycle + frame_start + 40);
    axil_write(REG_CTRL, 32'h0);
    bist_mode = 1'b1;
    bist_run("BIST while paused");
    bist_mode = 1'b0;
    wait_cycles(20);
    axil_write(REG_CTRL, 32'h1);
    wait_cycles(3 * NOISE_CYCLES);
    check_order("resume after a BIST without START");
    start_run(1);
    wait_until_cycle(start_cycle + run_end + 20);
    check_counts("START after a BIST while paused", frames_used);
    check_records("START after a BIST while paused", EXACT, 0);
  endtask

  // ITER_LIMIT 13 and 15 are taken as 12: the peak case at 12, compared with every
  // count and record up to a pause
  task automatic limit_run(input logic [31:0] limit);
    string where;
    longint frames;
    longint total;
    int taken [MAX_PARTS];
    longint expected_err [BINS];
    longint expected_syn [BINS];
    int expected_log;
    logic [31:0] status;
    where = $sformatf("ITER_LIMIT %0d", limit);
    axil_write(REG_ITER_LIMIT, limit);
    start_run(1);
    wait_until_cycle(start_cycle + 9000);
    axil_write(REG_CTRL, 32'h0);
    wait_cycles(400);
    check_records(where, LATER, 0);
    axil_read(REG_STATUS, status);
    read_pair(REG_FRAMES_LO, frames);
    total = 0;
    expected_log = 0;
    for (int b = 0; b < BINS; b++) begin
      expected_err[b] = 0;
      expected_syn[b] = 0;
    end
    for (int p = 0; p < parts; p++) begin
      longint pair;
      read_pair(REG_REPORTS + 16'(8 * p), pair);
      taken[p] = int'(pair[31:0]);
      total += taken[p];
      if (taken[p] < 2 || taken[p] > frames_n) begin
        error($sformatf("%s: REPORTS of partition %0d reads %0d", where, p, taken[p]));
        taken[p] = (taken[p] > frames_n) ? frames_n : taken[p];
      end
      for (int k = 0; k < taken[p]; k++) begin
        expected_err[err_bin(expected(p, k))]++;
        expected_syn[syn_bin(expected(p, k))]++;
        expected_log += failed(expected(p, k)) ? 1 : 0;
      end
      if (seen[p] > taken[p]) begin
        error($sformatf("%s: partition %0d has a record of frame %0d, REPORTS %0d", where, p, seen[p] - 1, taken[p]));
      end
    end
    expected_log -= record_count - first_record - old_records;
    if (frames != total) begin
      error($sformatf("%s: FRAMES %0d, REPORTS add to %0d", where, frames, total));
    end
    if (status[20:16] != expected_log) begin
      error($sformatf("%s: LOG_COUNT %0d, the reports taken leave %0d failed frames without a record", where, status[20:16],
                      expected_log));
    end
    for (int b = 0; b < BINS; b++) begin
      longint value;
      read_pair(REG_HIST_ERR + 16'(8 * b), value);
      if (value != expected_err[b]) begin
        error($sformatf("%s: HIST_ERR[%0d] reads %0d, the case file gives %0d", where, b, value, expected_err[b]));
      end
      read_pair(REG_HIST_SYN + 16'(8 * b), value);
      if (value != expected_syn[b]) begin
        error($sformatf("%s: HIST_SYN[%0d] reads %0d, the case file gives %0d", where, b, value, expected_syn[b]));
      end
    end
    $display("%s: FRAMES %0d, %0d records, LOG_COUNT %0d", where, frames, record_count - first_record, status[20:16]);
  endtask

  task automatic test_limit();
    load_scenario("peak");
    if (cfg[50] != 12) begin
      abort("the peak case is not at ITER_LIMIT 12");
    end
    configure(13);
    limit_run(13);
    limit_run(15);
  endtask

  initial begin
    rst_n = 1'b0;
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
    errors = 0;
    first_error = "";
    record_count = 0;
    have_head = 0;
    offering = 0;
    stream_known = 0;
    watchdog_cycles = 400000;
    if (!$value$plusargs("test=%s", test)) begin
      test = "pause";
    end
    #0.001;
    power_on();
    case (test)
      "pause": test_pause();
      "restart": test_restart();
      "bist": test_bist();
      "limit": test_limit();
      default: error($sformatf("unknown test %s", test));
    endcase
    if (errors == 0) begin
      $display("test %s: %0d cycles", test, now());
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  end

endmodule
