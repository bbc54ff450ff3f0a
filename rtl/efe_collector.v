module efe_collector #(
  parameter NUM_PARTITIONS = 8
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         stream_rst_n,
  input  wire                         clear,
  input  wire [NUM_PARTITIONS-1:0]    rpt_start,
  input  wire [NUM_PARTITIONS-1:0]    rpt_valid,
  input  wire [64*NUM_PARTITIONS-1:0] rpt_data,
  output reg  [NUM_PARTITIONS-1:0]    rpt_ready,
  output wire [63:0]                  m_axis_tdata,
  output wire                         m_axis_tvalid,
  output wire                         m_axis_tlast,
  input  wire                         m_axis_tready,
  output wire [24*36-1:0]             hist_err,
  output wire [23:0]                  hist_err_filled,
  output wire [24*36-1:0]             hist_syn,
  output wire [23:0]                  hist_syn_filled,
  output wire [63:0]                  frames,
  output wire [32*NUM_PARTITIONS-1:0] reports,
  output wire [26*NUM_PARTITIONS-1:0] noise,
  output wire [4:0]                   log_count
);

  localparam N = NUM_PARTITIONS;

  // partition port registers; rpt_data is held by the partition until its credit returns
  reg [N-1:0]    start_q;
  reg [N-1:0]    valid_q;
  reg [64*N-1:0] data_q;

  integer k;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= {N{1'b0}};
      valid_q <= {N{1'b0}};
    end else begin
      start_q <= rpt_start;
      valid_q <= rpt_valid;
    end
  end

  always @(posedge clk) begin
    data_q <= rpt_data;
  end

  // discard window after a start
  reg [3:0] discard_count;

  wire discard = clear | (discard_count != 4'd0);
  wire [N-1:0] start_in = start_q & {N{~discard}};
  wire [N-1:0] valid_in = valid_q & {N{~discard}};

  always @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= 4'd0;
    end else if (clear) begin
      discard_count <= 4'd8;
    end else if (discard_count != 4'd0) begin
      discard_count <= discard_count - 1'b1;
    end
  end

  // cycle counter
  wire [59:0] cycle_count;

  efe_col_counter #(
    .WIDTH (60)
  ) u_cycle (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .count (1'b1),
    .value (cycle_count)
  );

  // grant stage
  reg  [N-1:0] pending;
  reg  [N-1:0] grant_q;
  reg          grant_failed_q;
  wire [N-1:0] failed;
  wire [N-1:0] eligible;
  wire [N-1:0] grant;
  wire [N-1:0] partition_full;

  genvar p;
  generate
    for (p = 0; p < N; p = p + 1) begin : gen_eligible
      assign failed[p] = |data_q[64*p +: 11];
      assign eligible[p] = pending[p] & (~failed[p] | ~partition_full[p]) & ~clear;
    end
  endgenerate

  efe_col_arbiter #(
    .NUM_PARTITIONS (N)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .grant   (grant)
  );

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      pending <= {N{1'b0}};
      grant_q <= {N{1'b0}};
      grant_failed_q <= 1'b0;
      rpt_ready <= {N{1'b0}};
    end else begin
      pending <= (pending & ~grant) | valid_in;
      grant_q <= grant;
      grant_failed_q <= |(grant & failed);
      rpt_ready <= grant;
    end
  end

  // stamp queues, popped in the cycle after the grant, when the record enters the log
  wire [N-1:0]    head_valid;
  wire [60*N-1:0] head;

  generate
    for (p = 0; p < N; p = p + 1) begin : gen_queue
      efe_col_stamp_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear      (clear),
        .push       (start_in[p]),
        .pop        (grant_q[p]),
        .stamp      (cycle_count),
        .head_valid (head_valid[p]),
        .head       (head[60*p +: 60])
      );
    end
  endgenerate

  // record stage
  reg [59:0] taken_stamp;
  reg [2:0]  taken_index;
  reg [63:0] taken_report;

  always @(*) begin
    taken_stamp = 60'd0;
    taken_index = 3'd0;
    taken_report = 64'd0;
    for (k = 0; k < N; k = k + 1) begin
      taken_stamp = taken_stamp | ({60{grant_q[k]}} & head[60*k +: 60]);
      taken_index = taken_index | ({3{grant_q[k]}} & k[2:0]);
      taken_report = taken_report | ({64{grant_q[k]}} & data_q[64*k +: 64]);
    end
  end

  wire [10:0] taken_errors = taken_report[10:0];
  wire [8:0]  taken_syndrome = taken_report[30:22];

  reg        count_q;
  reg [23:0] err_bin;
  reg [23:0] syn_bin;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count_q <= 1'b0;
    end else begin
      count_q <= |grant_q;
    end
  end

  // bins one-hot, min(value, 23)
  wire [4:0] err_index = (taken_errors > 11'd23) ? 5'd23 : taken_errors[4:0];
  wire [4:0] syn_index = (taken_syndrome > 9'd23) ? 5'd23 : taken_syndrome[4:0];

  always @(posedge clk) begin
    err_bin <= 24'd1 << err_index;
    syn_bin <= 24'd1 << syn_index;
  end

  // histograms and frame count
  efe_col_histogram u_hist_err (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .count  (count_q),
    .bin    (err_bin),
    .counts (hist_err),
    .filled (hist_err_filled)
  );

  efe_col_histogram u_hist_syn (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .count  (count_q),
    .bin    (syn_bin),
    .counts (hist_syn),
    .filled (hist_syn_filled)
  );

  // counted on the same edge as the histogram bins
  reg frames_count;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      frames_count <= 1'b0;
    end else begin
      frames_count <= count_q;
    end
  end

  efe_col_counter #(
    .WIDTH (64)
  ) u_frames (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (clear),
    .count (frames_count),
    .value (frames)
  );

  // reports taken and noise status of the last, per partition
  generate
    for (p = 0; p < N; p = p + 1) begin : gen_status
      reg [25:0] last_noise;

      efe_col_counter #(
        .WIDTH (32)
      ) u_reports (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (clear),
        .count (grant_q[p]),
        .value (reports[32*p +: 32])
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          last_noise <= 26'd0;
        end else if (grant_q[p]) begin
          last_noise <= data_q[64*p+38 +: 26];
        end
      end

      assign noise[26*p +: 26] = last_noise;
    end
  endgenerate

  // error log and stream
  wire        release_valid;
  wire [62:0] release_key;
  wire [63:0] release_report;
  wire        stream_free;

  efe_error_log #(
    .NUM_PARTITIONS (N)
  ) u_error_log (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .insert_valid     (grant_failed_q),
    .insert_partition (taken_index),
    .insert_stamp     (taken_stamp),
    .insert_report    (taken_report),
    .head_valid       (head_valid),
    .head             (head),
    .stream_free      (stream_free),
    .release_valid    (release_valid),
    .release_key      (release_key),
    .release_report   (release_report),
    .partition_full   (partition_full),
    .count            (log_count)
  );

  efe_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid_enable  (stream_rst_n),
    .load          (release_valid),
    .key           (release_key),
    .report        (release_report),
    .free_next     (stream_free),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
