module efe_col_older (
  input  wire [64:0] a,
  input  wire [64:0] b,
  output wire        a_older
);

  // {valid, entry, partition, stamp}; a has the lower partition index, so it wins a tie
  wire b_less;

  efe_col_less #(
    .WIDTH (60)
  ) u_less (
    .a    (b[59:0]),
    .b    (a[59:0]),
    .less (b_less)
  );

  assign a_older = a[64] & (~b[64] | ~b_less);

endmodule
