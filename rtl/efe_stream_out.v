module efe_stream_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        valid_enable,
  input  wire        load,
  input  wire [62:0] key,
  input  wire [63:0] report,
  output wire        free_next,
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready
);

  reg        full;
  reg        second;
  reg [63:0] beat;
  reg [63:0] report_q;

  wire advance = full & ~second & m_axis_tready;

  // loaded only into an empty stage, so a record in progress holds until it is taken
  always @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      second <= 1'b0;
    end else if (load) begin
      full <= 1'b1;
      second <= 1'b0;
    end else if (full && m_axis_tready) begin
      full <= ~second;
      second <= ~second;
    end
  end

  // the beat on the port is a register of its own
  always @(posedge clk) begin
    if (load) begin
      beat <= {1'b0, key[2:0], key[62:3]};
      report_q <= report;
    end else if (advance) begin
      beat <= report_q;
    end
  end

  // empty after this edge
  assign free_next = ~full | (second & m_axis_tready);

  // low at once when rst_n is asserted
  assign m_axis_tvalid = full & valid_enable;
  assign m_axis_tlast = second;
  assign m_axis_tdata = beat;

endmodule
