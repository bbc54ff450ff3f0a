module efe_col_increment #(
  parameter WIDTH = 36
) (
  input  wire [WIDTH-1:0] value,
  output wire [WIDTH-1:0] next
);

  localparam GROUP = (WIDTH > 48) ? 8 : 6;
  localparam GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // Carries in groups, with the group terms and group carries kept, because
  // generic mapping otherwise shares the wide ANDs into one chain that then
  // becomes a ripple of half adders.
  (* keep *) wire [GROUPS-2:0] group_ones;
  (* keep *) wire [GROUPS-1:0] carry_in;

  genvar g;
  genvar i;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
      localparam LOW = g * GROUP;
      localparam HIGH = (LOW + GROUP > WIDTH) ? WIDTH - 1 : LOW + GROUP - 1;

      if (g < GROUPS - 1) begin : gen_ones
        assign group_ones[g] = &value[HIGH:LOW];
      end

      if (g == 0) begin : gen_first
        assign carry_in[g] = 1'b1;
      end else begin : gen_rest
        assign carry_in[g] = &group_ones[g-1:0];
      end

      for (i = LOW; i <= HIGH; i = i + 1) begin : gen_bit
        if (i == LOW) begin : gen_low
          assign next[i] = value[i] ^ carry_in[g];
        end else begin : gen_high
          assign next[i] = value[i] ^ (carry_in[g] & (&value[i-1:LOW]));
        end
      end
    end
  endgenerate

endmodule
