module efe_top #(
  parameter NUM_PARTITIONS = 6
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        s_axil_aresetn,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [15:0] s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  output wire [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  input  wire [15:0] s_axil_araddr,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_phase,
  output wire        axil_clk_out,
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        bist_mode,
  input  wire        scan_clk,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  output wire        bist_done,
  output wire [7:0]  bist_fail
);

  localparam N = NUM_PARTITIONS;

  // clocks and reset
  wire core_clk;
  wire core_rst_n;
  wire axil_port_rst_n;
  wire axil_clk;

  efe_clock_gen u_clock_gen (
    .clk             (clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_n           (rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .axil_port_rst_n (axil_port_rst_n),
    .axil_clk        (axil_clk),
    .axil_clk_out    (axil_clk_out)
  );

  // registered copies for the core logic and every partition, same latency to all
  reg         reset_n;
  reg [N-1:0] partition_rst_n;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
    partition_rst_n <= {N{core_rst_n}};
  end

  // register access
  wire                ctrl_run;
  wire                command_toggle;
  wire [N-1:0]        command_mask;
  wire [5:0]          command_addr;
  wire [31:0]         command_data;
  wire                command_clear;
  wire                command_bist_start;
  wire [24*36-1:0]    hist_err;
  wire [23:0]         hist_err_filled;
  wire [24*36-1:0]    hist_syn;
  wire [23:0]         hist_syn_filled;
  wire [63:0]         frames;
  wire [32*N-1:0]     reports;
  wire [26*N-1:0]     noise;
  wire [4:0]          log_count;
  wire [63:0]         bist_fail_macros;

  efe_axil_slave #(
    .NUM_PARTITIONS (N)
  ) u_axil_slave (
    .axil_clk           (axil_clk),
    .axil_rst_n         (core_rst_n),
    .axil_port_rst_n    (axil_port_rst_n),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_phase       (s_axil_phase),
    .ctrl_run           (ctrl_run),
    .command_toggle     (command_toggle),
    .command_mask       (command_mask),
    .command_addr       (command_addr),
    .command_data       (command_data),
    .command_clear      (command_clear),
    .command_bist_start (command_bist_start),
    .hist_err           (hist_err),
    .hist_err_filled    (hist_err_filled),
    .hist_syn           (hist_syn),
    .hist_syn_filled    (hist_syn_filled),
    .frames             (frames),
    .reports            (reports),
    .noise              (noise),
    .log_count          (log_count),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_macros   (bist_fail_macros)
  );

  // configuration and run control
  wire [N-1:0] cfg_wr;
  wire [5:0]   cfg_addr;
  wire [31:0]  cfg_wdata;
  wire         ctl_run;
  wire         clear;
  wire         bist_request;

  efe_top_command #(
    .NUM_PARTITIONS (N)
  ) u_command (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .ctrl_run           (ctrl_run),
    .command_toggle     (command_toggle),
    .command_mask       (command_mask),
    .command_addr       (command_addr),
    .command_data       (command_data),
    .command_clear      (command_clear),
    .command_bist_start (command_bist_start),
    .cfg_wr             (cfg_wr),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .ctl_run            (ctl_run),
    .clear              (clear),
    .bist_request       (bist_request)
  );

  // collector
  wire [N-1:0]    rpt_start;
  wire [N-1:0]    rpt_valid;
  wire [64*N-1:0] rpt_data;
  wire [N-1:0]    rpt_ready;

  efe_collector #(
    .NUM_PARTITIONS (N)
  ) u_collector (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .stream_rst_n  (core_rst_n),
    .clear         (clear),
    .rpt_start     (rpt_start),
    .rpt_valid     (rpt_valid),
    .rpt_data      (rpt_data),
    .rpt_ready     (rpt_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hist_err        (hist_err),
    .hist_err_filled (hist_err_filled),
    .hist_syn        (hist_syn),
    .hist_syn_filled (hist_syn_filled),
    .frames        (frames),
    .reports       (reports),
    .noise         (noise),
    .log_count     (log_count)
  );

  // memory BIST
  wire         bist_start;
  wire [N-1:0] partition_done;
  wire [8*N-1:0] partition_fail;

  efe_bist_seq #(
    .NUM_PARTITIONS (N)
  ) u_bist_seq (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .bist_mode        (bist_mode),
    .bist_request     (bist_request),
    .partition_done   (partition_done),
    .partition_fail   (partition_fail),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_macros (bist_fail_macros)
  );

  // partitions, scan chains in index order
  wire [4*(N+1)-1:0] scan_chain;

  assign scan_chain[3:0] = scan_in;
  assign scan_out = scan_chain[4*N +: 4];

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : gen_partition
      efe_partition u_partition (
        .clk        (core_clk),
        .rst_n      (partition_rst_n[i]),
        .cfg_wr     (cfg_wr[i]),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .ctl_run    (ctl_run),
        .rpt_start  (rpt_start[i]),
        .rpt_valid  (rpt_valid[i]),
        .rpt_data   (rpt_data[64*i +: 64]),
        .rpt_ready  (rpt_ready[i]),
        .bist_mode  (bist_mode),
        .bist_start (bist_start),
        .bist_done  (partition_done[i]),
        .bist_fail  (partition_fail[8*i +: 8]),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_chain[4*i +: 4]),
        .scan_out   (scan_chain[4*(i+1) +: 4])
      );
    end
  endgenerate

endmodule
