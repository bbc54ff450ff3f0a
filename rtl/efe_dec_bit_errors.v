module efe_dec_bit_errors (
  input clk,
  input [63:0] hard,
  input enable,
  input first,
  output reg [10:0] count
);

  function automatic [3:0] count8;
    input [7:0] bits;
    reg [2:0] low;
    reg [2:0] high;
    begin
      low = ({2'd0, bits[0]} + {2'd0, bits[1]}) + ({2'd0, bits[2]} + {2'd0, bits[3]});
      high = ({2'd0, bits[4]} + {2'd0, bits[5]}) + ({2'd0, bits[6]} + {2'd0, bits[7]});
      count8 = {1'b0, low} + {1'b0, high};
    end
  endfunction

  // popcount of one column in two stages
  reg [31:0] byte_counts;
  reg [6:0] column_count;

  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_byte
      always @(posedge clk) begin
        byte_counts[4*group +: 4] <= count8(hard[8*group +: 8]);
      end
    end
  endgenerate

  wire [5:0] low_half;
  wire [5:0] high_half;

  assign low_half = ({2'd0, byte_counts[3:0]} + {2'd0, byte_counts[7:4]}) + ({2'd0, byte_counts[11:8]} + {2'd0, byte_counts[15:12]});
  assign high_half = ({2'd0, byte_counts[19:16]} + {2'd0, byte_counts[23:20]}) + ({2'd0, byte_counts[27:24]} + {2'd0, byte_counts[31:28]});

  always @(posedge clk) begin
    column_count <= {1'b0, low_half} + {1'b0, high_half};
  end

  // sum over the pass
  always @(posedge clk) begin
    if (enable && first) begin
      count <= {4'd0, column_count};
    end else if (enable) begin
      count <= count + {4'd0, column_count};
    end
  end

endmodule
