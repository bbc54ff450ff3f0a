module efe_col_less #(
  parameter WIDTH = 60
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  output wire             less
);

  // a < b from a tree of bit pairs, six levels for up to 64 bits. Every level
  // is kept, because generic mapping otherwise turns the compare into one
  // chain of majority gates.
  (* keep *) wire [63:0] lower_0;
  (* keep *) wire [63:0] equal_0;
  (* keep *) wire [31:0] lower_1;
  (* keep *) wire [31:0] equal_1;
  (* keep *) wire [15:0] lower_2;
  (* keep *) wire [15:0] equal_2;
  (* keep *) wire [7:0]  lower_3;
  (* keep *) wire [7:0]  equal_3;
  (* keep *) wire [3:0]  lower_4;
  (* keep *) wire [3:0]  equal_4;
  (* keep *) wire [1:0]  lower_5;
  (* keep *) wire [1:0]  equal_5;

  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : gen_bit
      if (k < WIDTH) begin : gen_used
        assign lower_0[k] = ~a[k] & b[k];
        assign equal_0[k] = ~(a[k] ^ b[k]);
      end else begin : gen_unused
        assign lower_0[k] = 1'b0;
        assign equal_0[k] = 1'b1;
      end
    end

    for (k = 0; k < 32; k = k + 1) begin : gen_level_1
      assign lower_1[k] = lower_0[2*k+1] | (equal_0[2*k+1] & lower_0[2*k]);
      assign equal_1[k] = equal_0[2*k+1] & equal_0[2*k];
    end

    for (k = 0; k < 16; k = k + 1) begin : gen_level_2
      assign lower_2[k] = lower_1[2*k+1] | (equal_1[2*k+1] & lower_1[2*k]);
      assign equal_2[k] = equal_1[2*k+1] & equal_1[2*k];
    end

    for (k = 0; k < 8; k = k + 1) begin : gen_level_3
      assign lower_3[k] = lower_2[2*k+1] | (equal_2[2*k+1] & lower_2[2*k]);
      assign equal_3[k] = equal_2[2*k+1] & equal_2[2*k];
    end

    for (k = 0; k < 4; k = k + 1) begin : gen_level_4
      assign lower_4[k] = lower_3[2*k+1] | (equal_3[2*k+1] & lower_3[2*k]);
      assign equal_4[k] = equal_3[2*k+1] & equal_3[2*k];
    end

    for (k = 0; k < 2; k = k + 1) begin : gen_level_5
      assign lower_5[k] = lower_4[2*k+1] | (equal_4[2*k+1] & lower_4[2*k]);
      assign equal_5[k] = equal_4[2*k+1] & equal_4[2*k];
    end
  endgenerate

  assign less = lower_5[1] | (equal_5[1] & lower_5[0]);

endmodule
