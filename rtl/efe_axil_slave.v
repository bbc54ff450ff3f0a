module efe_axil_slave #(
  parameter NUM_PARTITIONS = 8
) (
  input  wire                          axil_clk,
  input  wire                          axil_rst_n,
  input  wire                          axil_port_rst_n,
  input  wire                          s_axil_aresetn,
  input  wire                          s_axil_awvalid,
  output wire                          s_axil_awready,
  input  wire [15:0]                   s_axil_awaddr,
  input  wire                          s_axil_wvalid,
  output wire                          s_axil_wready,
  input  wire [31:0]                   s_axil_wdata,
  input  wire [3:0]                    s_axil_wstrb,
  output wire                          s_axil_bvalid,
  input  wire                          s_axil_bready,
  output wire [1:0]                    s_axil_bresp,
  input  wire                          s_axil_arvalid,
  output wire                          s_axil_arready,
  input  wire [15:0]                   s_axil_araddr,
  output wire                          s_axil_rvalid,
  input  wire                          s_axil_rready,
  output wire [31:0]                   s_axil_rdata,
  output wire [1:0]                    s_axil_rresp,
  output wire                          s_axil_phase,
  output wire                          ctrl_run,
  output reg                           command_toggle,
  output reg  [NUM_PARTITIONS-1:0]     command_mask,
  output reg  [5:0]                    command_addr,
  output reg  [31:0]                   command_data,
  output reg                           command_clear,
  output reg                           command_bist_start,
  input  wire [24*36-1:0]              hist_err,
  input  wire [23:0]                   hist_err_filled,
  input  wire [24*36-1:0]              hist_syn,
  input  wire [23:0]                   hist_syn_filled,
  input  wire [63:0]                   frames,
  input  wire [32*NUM_PARTITIONS-1:0]  reports,
  input  wire [26*NUM_PARTITIONS-1:0]  noise,
  input  wire [4:0]                    log_count,
  input  wire                          bist_done,
  input  wire [7:0]                    bist_fail,
  input  wire [63:0]                   bist_fail_macros
);

  localparam [31:0] ID_VALUE = 32'h45464531;
  localparam [3:0] PARTITIONS = NUM_PARTITIONS[3:0];
  localparam [1:0] RESP_OKAY = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  // handshake state
  reg        awready_q;
  reg        wready_q;
  reg        arready_q;
  reg        aw_full;
  reg        w_full;
  reg        write_act;
  reg        bvalid_q;
  reg        bresp_error;
  reg        read_act;
  reg        rvalid_q;
  reg [13:0] write_index;
  reg [31:0] write_data;
  reg        write_strobe_full;
  reg [13:0] read_index;
  reg [31:0] rdata_q;
  reg [31:0] hold;
  reg        phase_q;

  // registers
  reg        run_q;
  reg [15:0] llr_offset;
  reg [15:0] llr_gain;
  reg [3:0]  iter_limit;
  reg [3:0]  backgrounds;

  // While the ports' copy of the core reset is low, no new access is taken:
  // only the missing half of a write whose other half was taken. Every gate
  // is a register, so the ports change only on axil_clk edges, and every
  // access taken is answered.
  assign s_axil_awready = awready_q & (axil_port_rst_n | w_full);
  assign s_axil_wready = wready_q & (axil_port_rst_n | aw_full);
  assign s_axil_arready = arready_q & axil_port_rst_n;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_bresp = bresp_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rresp = RESP_OKAY;
  assign s_axil_rdata = rdata_q;
  assign s_axil_phase = phase_q;
  assign ctrl_run = run_q;

  wire aw_take = s_axil_awvalid & s_axil_awready & s_axil_aresetn;
  wire w_take = s_axil_wvalid & s_axil_wready & s_axil_aresetn;
  wire b_take = s_axil_bvalid & s_axil_bready & s_axil_aresetn;
  wire ar_take = s_axil_arvalid & s_axil_arready & s_axil_aresetn;
  wire r_take = s_axil_rvalid & s_axil_rready & s_axil_aresetn;

  // write channel
  wire aw_have = aw_full | aw_take;
  wire w_have = w_full | w_take;
  wire write_launch = aw_have & w_have;
  wire bvalid_next = write_act | (bvalid_q & ~b_take);
  wire aw_full_next = aw_have & ~write_launch;
  wire w_full_next = w_have & ~write_launch;

  // the handshake state belongs to the AXI4-Lite reset alone
  always @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_act <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_error <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      write_act <= write_launch;
      bvalid_q <= bvalid_next;
      if (write_act) begin
        bresp_error <= ~write_strobe_full;
      end
    end
  end

  // ready again once the response has gone, and from the first edge out of s_axil_aresetn
  always @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
    end else begin
      awready_q <= ~aw_full_next & ~write_launch & ~bvalid_next;
      wready_q <= ~w_full_next & ~write_launch & ~bvalid_next;
    end
  end

  always @(posedge axil_clk) begin
    if (aw_take) begin
      write_index <= s_axil_awaddr[15:2];
    end
    if (w_take) begin
      write_data <= s_axil_wdata;
      write_strobe_full <= &s_axil_wstrb;
    end
  end

  // write decode
  wire       write_ok = write_act & write_strobe_full;
  wire       write_low_page = write_index[13:6] == 8'd0;
  wire       write_ctrl = write_ok & write_low_page & (write_index[5:0] == 6'h02);
  wire       write_offset = write_ok & write_low_page & (write_index[5:0] == 6'h04);
  wire       write_gain = write_ok & write_low_page & (write_index[5:0] == 6'h05);
  wire       write_limit = write_ok & write_low_page & (write_index[5:0] == 6'h06);
  wire       write_bist = write_ok & write_low_page & (write_index[5:0] == 6'h08);
  wire [2:0] seed_partition = write_index[5:3];
  wire [2:0] seed_word = write_index[2:0];
  wire       write_seed = write_ok & (write_index[13:6] == 8'd1) & (seed_word < 3'd6) & ({1'b0, seed_partition} < PARTITIONS);
  wire       write_start = write_ctrl & write_data[1];
  wire       write_command = write_start | write_offset | write_gain | write_limit | write_bist | write_seed;

  // a write acts even when s_axil_aresetn falls under it; only the response is dropped
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      run_q <= 1'b0;
      llr_offset <= 16'd0;
      llr_gain <= 16'd0;
      iter_limit <= 4'd12;
      backgrounds <= 4'hf;
    end else begin
      if (write_ctrl) begin
        run_q <= write_data[0];
      end
      if (write_offset) begin
        llr_offset <= write_data[15:0];
      end
      if (write_gain) begin
        llr_gain <= write_data[15:0];
      end
      if (write_limit) begin
        iter_limit <= write_data[3:0];
      end
      if (write_bist) begin
        backgrounds <= write_data[11:8];
      end
    end
  end

  // configuration command, held until the next one
  always @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      command_toggle <= 1'b0;
      command_mask <= {NUM_PARTITIONS{1'b0}};
      command_addr <= 6'd0;
      command_data <= 32'd0;
      command_clear <= 1'b0;
      command_bist_start <= 1'b0;
    end else if (write_command) begin
      command_toggle <= ~command_toggle;
      command_clear <= write_start;
      command_bist_start <= write_bist & write_data[0];
      if (write_seed) begin
        command_mask <= {{(NUM_PARTITIONS-1){1'b0}}, 1'b1} << seed_partition;
      end else begin
        command_mask <= {NUM_PARTITIONS{1'b1}};
      end
      if (write_start) begin
        command_addr <= 6'd15;
        command_data <= 32'd1;
      end else if (write_offset) begin
        command_addr <= 6'd8;
        command_data <= {16'd0, write_data[15:0]};
      end else if (write_gain) begin
        command_addr <= 6'd9;
        command_data <= {16'd0, write_data[15:0]};
      end else if (write_limit) begin
        command_addr <= 6'd10;
        command_data <= {28'd0, write_data[3:0]};
      end else if (write_bist) begin
        command_addr <= 6'd11;
        command_data <= {28'd0, write_data[11:8]};
      end else begin
        command_addr <= {3'd0, seed_word};
        command_data <= write_data;
      end
    end
  end

  // read channel
  wire rvalid_next = read_act | (rvalid_q & ~r_take);

  always @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      read_act <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      read_act <= ar_take;
      rvalid_q <= rvalid_next;
    end
  end

  always @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      arready_q <= 1'b0;
    end else begin
      arready_q <= ~ar_take & ~read_act & ~rvalid_next;
    end
  end

  always @(posedge axil_clk) begin
    if (ar_take) begin
      read_index <= s_axil_araddr[15:2];
    end
  end

  // read decode
  wire        read_low_page = read_index[13:6] == 8'd0;
  wire [4:0]  read_bin = read_index[5:1];
  wire        read_bin_valid = read_bin < 5'd24;
  wire        read_err_page = (read_index[13:6] == 8'd2) & read_bin_valid;
  wire        read_syn_page = (read_index[13:6] == 8'd3) & read_bin_valid;
  wire [35:0] err_count = hist_err[read_bin*36 +: 36] & {36{hist_err_filled[read_bin]}};
  wire [35:0] syn_count = hist_syn[read_bin*36 +: 36] & {36{hist_syn_filled[read_bin]}};
  wire        read_frames_low = read_low_page & (read_index[5:0] == 6'h10);
  wire        read_frames_high = read_low_page & (read_index[5:0] == 6'h11);
  wire        read_err_low = read_err_page & ~read_index[0];
  wire        read_syn_low = read_syn_page & ~read_index[0];
  wire [2:0]  read_partition = read_index[3:1];
  wire        read_status_page = (read_index[13:6] == 8'd5) & (read_index[5:4] == 2'd0) & ({1'b0, read_partition} < PARTITIONS);
  wire        read_status_low = read_status_page & ~read_index[0];
  wire        read_high = read_frames_high | ((read_err_page | read_syn_page | read_status_page) & read_index[0]);

  // noise status sits in bits 31:6 of the high word, as in bits 63:38 of the report
  reg [31:0] status_reports;
  reg [31:0] status_noise;

  integer p;

  always @(*) begin
    status_reports = 32'd0;
    status_noise = 32'd0;
    for (p = 0; p < NUM_PARTITIONS; p = p + 1) begin
      if (read_partition == p[2:0]) begin
        status_reports = reports[32*p +: 32];
        status_noise = {noise[26*p +: 26], 6'd0};
      end
    end
  end

  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (read_low_page) begin
      case (read_index[5:0])
        6'h00: read_value = ID_VALUE;
        6'h01: read_value = {28'd0, PARTITIONS};
        6'h02: read_value = {31'd0, run_q};
        6'h03: read_value = {11'd0, log_count, 15'd0, run_q};
        6'h04: read_value = {16'd0, llr_offset};
        6'h05: read_value = {16'd0, llr_gain};
        6'h06: read_value = {28'd0, iter_limit};
        6'h08: read_value = {20'd0, backgrounds, 8'd0};
        6'h09: read_value = {16'd0, bist_fail, 7'd0, bist_done};
        6'h0a: read_value = bist_fail_macros[31:0];
        6'h0b: read_value = bist_fail_macros[63:32];
        6'h10: read_value = frames[31:0];
        default: read_value = 32'd0;
      endcase
    end
    if (read_err_low) begin
      read_value = err_count[31:0];
    end
    if (read_syn_low) begin
      read_value = syn_count[31:0];
    end
    if (read_status_low) begin
      read_value = status_reports;
    end
    if (read_high) begin
      read_value = hold;
    end
  end

  // a low word read copies the upper bits of the same sample into the shared holding register
  always @(posedge axil_clk) begin
    if (!axil_rst_n || !s_axil_aresetn) begin
      hold <= 32'd0;
    end else if (read_act) begin
      if (read_frames_low) begin
        hold <= frames[63:32];
      end else if (read_err_low) begin
        hold <= {28'd0, err_count[35:32]};
      end else if (read_syn_low) begin
        hold <= {28'd0, syn_count[35:32]};
      end else if (read_status_low) begin
        hold <= status_noise;
      end
    end
  end

  always @(posedge axil_clk) begin
    if (read_act) begin
      rdata_q <= read_value;
    end
  end

  // toggles on every axil_clk edge; first rises at the edge at which the first access can be taken
  always @(posedge axil_clk) begin
    if (!axil_port_rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= ~phase_q;
    end
  end

endmodule
