module efe_dec_syndrome (
  input clk,
  input enable,
  input first,
  input last,
  input [63:0] hard,
  input [17:0] amounts,
  output zero,
  output [8:0] weight
);

  function automatic [2:0] count4;
    input [3:0] bits;
    begin
      count4 = ({1'b0, bits[0]} + {1'b0, bits[1]}) + ({1'b0, bits[2]} + {1'b0, bits[3]});
    end
  endfunction

  function automatic [4:0] count16;
    input [15:0] bits;
    begin
      count16 = ({1'b0, count4(bits[3:0])} + {1'b0, count4(bits[7:4])}) + ({1'b0, count4(bits[11:8])} + {1'b0, count4(bits[15:12])});
    end
  endfunction

  // parity bits in the lane order of each layer: the current one from the
  // shifter, the next three through the rotators
  wire [255:0] parities;

  assign parities[63:0] = hard;

  genvar layer;
  generate
    for (layer = 1; layer < 4; layer = layer + 1) begin : g_rotator
      efe_dec_rotator u_rotator (
        .bits_in(hard),
        .amount(amounts[6*(layer-1) +: 6]),
        .bits_out(parities[64*layer +: 64])
      );
    end
  endgenerate

  // accumulators
  reg [255:0] checks;
  wire [255:0] checks_next;

  assign checks_next = first ? parities : (checks ^ parities);

  // the zero test is registered in 16-bit groups and finished after the
  // register, to keep the rotators and the 256-input or in separate cycles
  reg [15:0] group_zero;

  always @(posedge clk) begin
    if (enable) begin
      checks <= checks_next;
    end
  end

  genvar part;
  generate
    for (part = 0; part < 16; part = part + 1) begin : g_zero
      always @(posedge clk) begin
        if (enable && last) begin
          group_zero[part] <= ~|checks_next[16*part +: 16];
        end
      end
    end
  endgenerate

  assign zero = &group_zero;

  // weight in three stages
  reg [79:0] group_counts;
  reg [27:0] quarter_counts;

  genvar group;
  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      always @(posedge clk) begin
        group_counts[5*group +: 5] <= count16(checks[16*group +: 16]);
      end
    end
    for (group = 0; group < 4; group = group + 1) begin : g_quarter
      always @(posedge clk) begin
        quarter_counts[7*group +: 7] <= ({2'd0, group_counts[20*group +: 5]} + {2'd0, group_counts[20*group + 5 +: 5]}) + ({2'd0, group_counts[20*group + 10 +: 5]} + {2'd0, group_counts[20*group + 15 +: 5]});
      end
    end
  endgenerate

  assign weight = ({2'd0, quarter_counts[6:0]} + {2'd0, quarter_counts[13:7]}) + ({2'd0, quarter_counts[20:14]} + {2'd0, quarter_counts[27:21]});

endmodule
