module efe_dec_rotator (
  input [63:0] bits_in,
  input [5:0] amount,
  output [63:0] bits_out
);

  // lane r of the result takes lane (r + amount) mod 64
  wire [63:0] by1;
  wire [63:0] by2;
  wire [63:0] by4;
  wire [63:0] by8;
  wire [63:0] by16;

  assign by1 = amount[0] ? {bits_in[0], bits_in[63:1]} : bits_in;
  assign by2 = amount[1] ? {by1[1:0], by1[63:2]} : by1;
  assign by4 = amount[2] ? {by2[3:0], by2[63:4]} : by2;
  assign by8 = amount[3] ? {by4[7:0], by4[63:8]} : by4;
  assign by16 = amount[4] ? {by8[15:0], by8[63:16]} : by8;
  assign bits_out = amount[5] ? {by16[31:0], by16[63:32]} : by16;

endmodule
