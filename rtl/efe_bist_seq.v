module efe_bist_seq #(
  parameter NUM_PARTITIONS = 8
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        bist_mode,
  input  wire                        bist_request,
  input  wire [NUM_PARTITIONS-1:0]   partition_done,
  input  wire [8*NUM_PARTITIONS-1:0] partition_fail,
  output reg                         bist_start,
  output reg                         bist_done,
  output reg  [7:0]                  bist_fail,
  output reg  [63:0]                 bist_fail_macros
);

  reg                        started;
  reg [NUM_PARTITIONS-1:0]   done_q;
  reg [8*NUM_PARTITIONS-1:0] fail_q;
  reg [7:0]                  fail_any;

  integer p;

  always @(*) begin
    fail_any = 8'd0;
    bist_fail_macros = 64'd0;
    for (p = 0; p < NUM_PARTITIONS; p = p + 1) begin
      fail_any[p] = |fail_q[8*p +: 8];
      bist_fail_macros[8*p +: 8] = fail_q[8*p +: 8];
    end
  end

  // first cycle after reset, and every request
  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      started <= 1'b1;
      bist_start <= bist_mode & (~started | bist_request);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= {NUM_PARTITIONS{1'b0}};
      fail_q <= {8*NUM_PARTITIONS{1'b0}};
      bist_done <= 1'b0;
      bist_fail <= 8'd0;
    end else begin
      done_q <= partition_done;
      fail_q <= partition_fail;
      bist_done <= &done_q;
      bist_fail <= fail_any;
    end
  end

endmodule
