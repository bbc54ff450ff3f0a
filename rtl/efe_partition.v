module efe_partition (
  input clk,
  input rst_n,
  input cfg_wr,
  input [5:0] cfg_addr,
  input [31:0] cfg_wdata,
  input ctl_run,
  output rpt_start,
  output rpt_valid,
  output [63:0] rpt_data,
  input rpt_ready,
  input bist_mode,
  input bist_start,
  output bist_done,
  output [7:0] bist_fail,
  input test_mode,
  input scan_en,
  input [3:0] scan_in,
  output [3:0] scan_out
);

  localparam [5:0] ADDR_LLR_OFFSET = 6'd8;
  localparam [5:0] ADDR_LLR_GAIN = 6'd9;
  localparam [5:0] ADDR_ITER_LIMIT = 6'd10;
  localparam [5:0] ADDR_BIST_BACKGROUNDS = 6'd11;
  localparam [5:0] ADDR_COMMAND = 6'd15;

  // input port registers
  reg rst_n_q;
  reg cfg_wr_q;
  reg [5:0] cfg_addr_q;
  reg [31:0] cfg_wdata_q;
  reg run_q;
  reg rpt_ready_q;
  reg bist_start_q;

  // no reset here, so that an access in the first cycle after the reset
  // ends is kept. the registers behind them are still held in that cycle
  always @(posedge clk) begin
    rst_n_q <= rst_n;
    cfg_wr_q <= cfg_wr;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    run_q <= ctl_run;
    rpt_ready_q <= rpt_ready;
    bist_start_q <= bist_start;
  end

  // configuration registers
  reg [191:0] seeds;
  reg [15:0] llr_offset;
  reg [15:0] llr_gain;
  reg [3:0] iter_limit;
  reg [3:0] bist_backgrounds;
  reg restart;
  reg [15:0] llr_offset_work;
  reg [15:0] llr_gain_work;
  reg [3:0] iter_limit_work;

  wire restart_write;

  assign restart_write = cfg_wr_q && (cfg_addr_q == ADDR_COMMAND) && cfg_wdata_q[0];

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_seed
      always @(posedge clk) begin
        if (!rst_n_q) begin
          seeds[i*32 +: 32] <= 32'd0;
        end else if (cfg_wr_q && (cfg_addr_q == i)) begin
          seeds[i*32 +: 32] <= cfg_wdata_q;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n_q) begin
      llr_offset <= 16'd0;
      llr_gain <= 16'd0;
      iter_limit <= 4'd12;
      bist_backgrounds <= 4'hf;
    end else if (cfg_wr_q) begin
      if (cfg_addr_q == ADDR_LLR_OFFSET) begin
        llr_offset <= cfg_wdata_q[15:0];
      end
      if (cfg_addr_q == ADDR_LLR_GAIN) begin
        llr_gain <= cfg_wdata_q[15:0];
      end
      if (cfg_addr_q == ADDR_ITER_LIMIT) begin
        iter_limit <= cfg_wdata_q[3:0];
      end
      if (cfg_addr_q == ADDR_BIST_BACKGROUNDS) begin
        bist_backgrounds <= cfg_wdata_q[3:0];
      end
    end
  end

  // restart pulse and working copies
  // the pulse is also raised for one cycle after reset, so that noise and
  // decoder leave reset exactly as after a restart with the reset values
  always @(posedge clk) begin
    if (!rst_n_q) begin
      restart <= 1'b1;
      llr_offset_work <= 16'd0;
      llr_gain_work <= 16'd0;
      iter_limit_work <= 4'd12;
    end else begin
      restart <= restart_write;
      if (restart_write) begin
        llr_offset_work <= llr_offset;
        llr_gain_work <= llr_gain;
        iter_limit_work <= iter_limit;
      end
    end
  end

  // clock gates
  wire run_enable;
  wire bist_busy;
  wire noise_clk;
  wire decoder_clk;
  wire memory_clk;
  wire bist_clk;

  assign run_enable = run_q || restart || !rst_n_q;

  efe_clock_gate u_gate_noise (
    .clk(clk),
    .enable(run_enable),
    .test_enable(test_mode),
    .gclk(noise_clk)
  );

  efe_clock_gate u_gate_decoder (
    .clk(clk),
    .enable(run_enable),
    .test_enable(test_mode),
    .gclk(decoder_clk)
  );

  // the engine needs the macros clocked while it runs, also in a pause.
  // outside bist mode a stray engine run must not repeat a paused decoder's
  // access, so bist_mode qualifies the term
  efe_clock_gate u_gate_memory (
    .clk(clk),
    .enable(run_enable || (bist_busy && bist_mode)),
    .test_enable(test_mode),
    .gclk(memory_clk)
  );

  efe_clock_gate u_gate_bist (
    .clk(clk),
    .enable(bist_busy || bist_start_q || !rst_n_q),
    .test_enable(test_mode),
    .gclk(bist_clk)
  );

  // noise source
  wire noise_valid;
  wire [255:0] noise_data;
  wire noise_ready;
  wire pair_step;
  wire slot_wait;

  efe_noise u_noise (
    .clk(noise_clk),
    .rst_n(rst_n_q),
    .restart(restart),
    .seeds(seeds),
    .llr_offset(llr_offset_work),
    .llr_gain(llr_gain_work),
    .word_valid(noise_valid),
    .word_data(noise_data),
    .word_ready(noise_ready),
    .pair_step(pair_step)
  );

  // decoder
  wire frame_start;
  wire result_valid;
  wire [63:0] result;
  reg result_taken;
  wire [5:0] ram_ce;
  wire [5:0] ram_we;
  wire [35:0] ram_addr;
  wire [1535:0] ram_wdata;
  wire [1535:0] ram_rdata;
  wire [1:0] rf_ren;
  wire [13:0] rf_raddr;
  wire [127:0] rf_rdata;
  wire [1:0] rf_wen;
  wire [13:0] rf_waddr;
  wire [127:0] rf_wdata;

  efe_decoder u_decoder (
    .clk(decoder_clk),
    .rst_n(rst_n_q),
    .restart(restart),
    .iter_limit(iter_limit_work),
    .noise_valid(noise_valid),
    .noise_data(noise_data),
    .noise_ready(noise_ready),
    .slot_wait(slot_wait),
    .frame_start(frame_start),
    .result_valid(result_valid),
    .result(result),
    .result_taken(result_taken),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata),
    .ram_rdata(ram_rdata),
    .rf_ren(rf_ren),
    .rf_raddr(rf_raddr),
    .rf_rdata(rf_rdata),
    .rf_wen(rf_wen),
    .rf_waddr(rf_waddr),
    .rf_wdata(rf_wdata)
  );

  // memory bist
  wire bist_done_engine;
  wire [7:0] bist_fail_engine;
  wire t_ram_ce;
  wire t_ram_we;
  wire [5:0] t_ram_addr;
  wire [255:0] t_ram_wdata;
  wire t_rf_ren;
  wire [6:0] t_rf_raddr;
  wire t_rf_wen;
  wire [6:0] t_rf_waddr;
  wire [63:0] t_rf_wdata;

  efe_bist u_bist (
    .clk(bist_clk),
    .rst_n(rst_n_q),
    .start(bist_start_q),
    .backgrounds(bist_backgrounds),
    .busy(bist_busy),
    .done(bist_done_engine),
    .fail(bist_fail_engine),
    .t_ram_ce(t_ram_ce),
    .t_ram_we(t_ram_we),
    .t_ram_addr(t_ram_addr),
    .t_ram_wdata(t_ram_wdata),
    .ram_rdata(ram_rdata),
    .t_rf_ren(t_rf_ren),
    .t_rf_raddr(t_rf_raddr),
    .t_rf_wen(t_rf_wen),
    .t_rf_waddr(t_rf_waddr),
    .t_rf_wdata(t_rf_wdata),
    .rf_rdata(rf_rdata)
  );

  // frame buffers
  efe_ram_64x256 u_ram_b0w (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ce(ram_ce[0]),
    .we(ram_we[0]),
    .addr(ram_addr[0*6 +: 6]),
    .wdata(ram_wdata[0*256 +: 256]),
    .t_ce(t_ram_ce),
    .t_we(t_ram_we),
    .t_addr(t_ram_addr),
    .t_wdata(t_ram_wdata),
    .rdata(ram_rdata[0*256 +: 256])
  );

  efe_ram_64x256 u_ram_b0e (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ce(ram_ce[1]),
    .we(ram_we[1]),
    .addr(ram_addr[1*6 +: 6]),
    .wdata(ram_wdata[1*256 +: 256]),
    .t_ce(t_ram_ce),
    .t_we(t_ram_we),
    .t_addr(t_ram_addr),
    .t_wdata(t_ram_wdata),
    .rdata(ram_rdata[1*256 +: 256])
  );

  efe_ram_64x256 u_ram_b1w (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ce(ram_ce[2]),
    .we(ram_we[2]),
    .addr(ram_addr[2*6 +: 6]),
    .wdata(ram_wdata[2*256 +: 256]),
    .t_ce(t_ram_ce),
    .t_we(t_ram_we),
    .t_addr(t_ram_addr),
    .t_wdata(t_ram_wdata),
    .rdata(ram_rdata[2*256 +: 256])
  );

  efe_ram_64x256 u_ram_b1e (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ce(ram_ce[3]),
    .we(ram_we[3]),
    .addr(ram_addr[3*6 +: 6]),
    .wdata(ram_wdata[3*256 +: 256]),
    .t_ce(t_ram_ce),
    .t_we(t_ram_we),
    .t_addr(t_ram_addr),
    .t_wdata(t_ram_wdata),
    .rdata(ram_rdata[3*256 +: 256])
  );

  efe_ram_64x256 u_ram_b2w (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ce(ram_ce[4]),
    .we(ram_we[4]),
    .addr(ram_addr[4*6 +: 6]),
    .wdata(ram_wdata[4*256 +: 256]),
    .t_ce(t_ram_ce),
    .t_we(t_ram_we),
    .t_addr(t_ram_addr),
    .t_wdata(t_ram_wdata),
    .rdata(ram_rdata[4*256 +: 256])
  );

  efe_ram_64x256 u_ram_b2e (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ce(ram_ce[5]),
    .we(ram_we[5]),
    .addr(ram_addr[5*6 +: 6]),
    .wdata(ram_wdata[5*256 +: 256]),
    .t_ce(t_ram_ce),
    .t_we(t_ram_we),
    .t_addr(t_ram_addr),
    .t_wdata(t_ram_wdata),
    .rdata(ram_rdata[5*256 +: 256])
  );

  // message store
  efe_rf_128x64 u_rf_sign (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ren(rf_ren[0]),
    .raddr(rf_raddr[0*7 +: 7]),
    .wen(rf_wen[0]),
    .waddr(rf_waddr[0*7 +: 7]),
    .wdata(rf_wdata[0*64 +: 64]),
    .t_ren(t_rf_ren),
    .t_raddr(t_rf_raddr),
    .t_wen(t_rf_wen),
    .t_waddr(t_rf_waddr),
    .t_wdata(t_rf_wdata),
    .rdata(rf_rdata[0*64 +: 64])
  );

  efe_rf_128x64 u_rf_min (
    .clk(memory_clk),
    .bist_mode(bist_mode),
    .ren(rf_ren[1]),
    .raddr(rf_raddr[1*7 +: 7]),
    .wen(rf_wen[1]),
    .waddr(rf_waddr[1*7 +: 7]),
    .wdata(rf_wdata[1*64 +: 64]),
    .t_ren(t_rf_ren),
    .t_raddr(t_rf_raddr),
    .t_wen(t_rf_wen),
    .t_waddr(t_rf_waddr),
    .t_wdata(t_rf_wdata),
    .rdata(rf_rdata[1*64 +: 64])
  );

  // noise hold counts, taken at the first pair of each frame and kept in
  // frame order until that frame's report leaves
  reg [11:0] slot_count;
  reg [10:0] port_count;
  reg [9:0] pair_index;
  reg restart_seen;
  reg [22:0] stamp0;
  reg [22:0] stamp1;
  reg [22:0] stamp2;
  reg [22:0] stamp3;
  reg [22:0] stamp4;
  reg [22:0] stamp5;
  reg [22:0] stamp6;
  reg [22:0] stamp7;
  reg [2:0] stamp_write;
  reg [2:0] stamp_read;
  reg [22:0] stamp_head;
  wire pair_made;
  wire hold;
  wire frame_first_pair;
  wire report_take;

  assign pair_made = run_q && !restart && pair_step;
  // the generators' first cycle after a restart is not a hold
  assign hold = run_q && !restart && !restart_seen && !pair_step;
  assign frame_first_pair = pair_made && pair_index == 10'd0;

  always @(posedge clk) begin
    restart_seen <= restart;
  end

  always @(posedge clk) begin
    if (!rst_n_q || restart) begin
      slot_count <= 12'd0;
      port_count <= 11'd0;
      pair_index <= 10'd0;
    end else begin
      if (hold && slot_wait) begin
        slot_count <= slot_count + 12'd1;
      end
      if (hold && !slot_wait) begin
        port_count <= port_count + 11'd1;
      end
      if (pair_made) begin
        pair_index <= (pair_index == 10'd767) ? 10'd0 : pair_index + 10'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n_q || restart) begin
      stamp_write <= 3'd0;
      stamp_read <= 3'd0;
    end else begin
      if (frame_first_pair) begin
        stamp_write <= stamp_write + 3'd1;
      end
      if (report_take) begin
        stamp_read <= stamp_read + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (frame_first_pair && stamp_write == 3'd0) begin
      stamp0 <= {port_count, slot_count};
    end
    if (frame_first_pair && stamp_write == 3'd1) begin
      stamp1 <= {port_count, slot_count};
    end
    if (frame_first_pair && stamp_write == 3'd2) begin
      stamp2 <= {port_count, slot_count};
    end
    if (frame_first_pair && stamp_write == 3'd3) begin
      stamp3 <= {port_count, slot_count};
    end
    if (frame_first_pair && stamp_write == 3'd4) begin
      stamp4 <= {port_count, slot_count};
    end
    if (frame_first_pair && stamp_write == 3'd5) begin
      stamp5 <= {port_count, slot_count};
    end
    if (frame_first_pair && stamp_write == 3'd6) begin
      stamp6 <= {port_count, slot_count};
    end
    if (frame_first_pair && stamp_write == 3'd7) begin
      stamp7 <= {port_count, slot_count};
    end
  end

  always @(*) begin
    case (stamp_read)
      3'd0: stamp_head = stamp0;
      3'd1: stamp_head = stamp1;
      3'd2: stamp_head = stamp2;
      3'd3: stamp_head = stamp3;
      3'd4: stamp_head = stamp4;
      3'd5: stamp_head = stamp5;
      3'd6: stamp_head = stamp6;
      default: stamp_head = stamp7;
    endcase
  end

  // report register with one credit
  // decoder outputs change only on its own edges, so a pulse is sampled once,
  // in the cycle after an edge that the decoder gate passed
  reg decoder_ticked;
  reg rpt_start_q;
  reg rpt_valid_q;
  reg [63:0] rpt_data_q;
  reg waiting;
  wire take;

  assign take = result_valid && !waiting && !result_taken && !restart;
  assign report_take = take;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      decoder_ticked <= 1'b1;
      rpt_start_q <= 1'b0;
      rpt_valid_q <= 1'b0;
      rpt_data_q <= 64'd0;
      waiting <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      decoder_ticked <= run_enable;
      rpt_start_q <= frame_start && decoder_ticked;
      rpt_valid_q <= take;
      if (take) begin
        rpt_data_q <= {result[63:61], stamp_head, result[37:0]};
      end

      if (restart || rpt_ready_q) begin
        waiting <= 1'b0;
      end else if (take) begin
        waiting <= 1'b1;
      end

      // held until the decoder gate has passed an edge, so a paused
      // decoder still sees the pulse exactly once
      if (restart) begin
        result_taken <= 1'b0;
      end else if (take) begin
        result_taken <= 1'b1;
      end else if (run_enable) begin
        result_taken <= 1'b0;
      end
    end
  end

  // output port registers
  reg bist_done_q;
  reg [7:0] bist_fail_q;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 8'd0;
    end else begin
      bist_done_q <= bist_done_engine;
      bist_fail_q <= bist_fail_engine;
    end
  end

  assign rpt_start = rpt_start_q;
  assign rpt_valid = rpt_valid_q;
  assign rpt_data = rpt_data_q;
  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
