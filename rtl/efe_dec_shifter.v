module efe_dec_shifter (
  input clk,
  input [511:0] lanes_in,
  input [5:0] amount,
  output reg [511:0] lanes_out
);

  // lane r of the result takes lane (r + amount) mod 64, in two register
  // stages of three mux levels each
  wire [511:0] by1;
  wire [511:0] by2;
  wire [511:0] by4;
  reg [511:0] middle;
  reg [2:0] amount_high;
  wire [511:0] by8;
  wire [511:0] by16;
  wire [511:0] by32;

  // low three levels
  assign by1 = amount[0] ? {lanes_in[7:0], lanes_in[511:8]} : lanes_in;
  assign by2 = amount[1] ? {by1[15:0], by1[511:16]} : by1;
  assign by4 = amount[2] ? {by2[31:0], by2[511:32]} : by2;

  always @(posedge clk) begin
    middle <= by4;
    amount_high <= amount[5:3];
  end

  // high three levels
  assign by8 = amount_high[0] ? {middle[63:0], middle[511:64]} : middle;
  assign by16 = amount_high[1] ? {by8[127:0], by8[511:128]} : by8;
  assign by32 = amount_high[2] ? {by16[255:0], by16[511:256]} : by16;

  always @(posedge clk) begin
    lanes_out <= by32;
  end

endmodule
