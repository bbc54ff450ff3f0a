module efe_col_arbiter #(
  parameter NUM_PARTITIONS = 8
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire [NUM_PARTITIONS-1:0] request,
  output wire [NUM_PARTITIONS-1:0] grant
);

  reg [NUM_PARTITIONS-1:0] last;

  // requests above the last grant come first
  wire [NUM_PARTITIONS-1:0] above = ~(last | (last - 1'b1));
  wire [NUM_PARTITIONS-1:0] request_above = request & above;
  wire [NUM_PARTITIONS-1:0] first_above = request_above & (~request_above + 1'b1);
  wire [NUM_PARTITIONS-1:0] first_any = request & (~request + 1'b1);

  assign grant = (|request_above) ? first_above : first_any;

  always @(posedge clk) begin
    if (!rst_n) begin
      last <= {1'b1, {(NUM_PARTITIONS-1){1'b0}}};
    end else if (|request) begin
      last <= grant;
    end
  end

endmodule
