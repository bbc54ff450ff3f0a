module efe_noise_sqrt (
  input clk,
  input [29:0] half_energy,
  output [19:0] radius
);

  // coarse normalization by whole bytes
  wire [31:0] energy;
  reg [1:0] group;
  wire [31:0] coarse_full;
  reg [27:0] coarse_q;
  reg [1:0] group_q;

  assign energy = {1'b0, half_energy, 1'b0};

  always @(*) begin
    casez ({|energy[31:24], |energy[23:16], |energy[15:8]})
      3'b1??: group = 2'd0;
      3'b01?: group = 2'd1;
      3'b001: group = 2'd2;
      default: group = 2'd3;
    endcase
  end

  assign coarse_full = energy << {group, 3'b000};

  always @(posedge clk) begin
    coarse_q <= coarse_full[31:4];
    group_q <= group;
  end

  // fine normalization by an even count
  reg [1:0] pair;
  wire [27:0] fine_full;
  reg [5:0] index_q;
  reg [15:0] fraction_q;
  reg [3:0] exponent_q;

  always @(*) begin
    casez (coarse_q[27:22])
      6'b1?????: pair = 2'd0;
      6'b01????: pair = 2'd0;
      6'b001???: pair = 2'd1;
      6'b0001??: pair = 2'd1;
      6'b00001?: pair = 2'd2;
      6'b000001: pair = 2'd2;
      default: pair = 2'd3;
    endcase
  end

  assign fine_full = coarse_q << {pair, 1'b0};

  always @(posedge clk) begin
    index_q <= fine_full[27:22];
    fraction_q <= fine_full[21:6];
    exponent_q <= {group_q, pair};
  end

  // table lookup
  wire [23:0] sq_base;
  wire [17:0] sq_slope;
  reg [23:0] base_q;
  reg [17:0] slope_q;
  reg [15:0] fraction_t;
  reg [3:0] exponent_t;

  efe_noise_sqrt_table u_sqrt_table (
    .index(index_q),
    .base(sq_base),
    .slope(sq_slope)
  );

  always @(posedge clk) begin
    base_q <= sq_base;
    slope_q <= sq_slope;
    fraction_t <= fraction_q;
    exponent_t <= exponent_q;
  end

  // interpolation partial products
  wire [16:0] product_00_full;
  reg [8:0] product_00;
  reg [16:0] product_01;
  reg [16:0] product_10;
  reg [16:0] product_11;
  reg [23:0] base_p;
  reg [3:0] exponent_p;

  assign product_00_full = slope_q[8:0] * fraction_t[7:0];

  always @(posedge clk) begin
    product_00 <= product_00_full[16:8];
    product_01 <= slope_q[8:0] * fraction_t[15:8];
    product_10 <= slope_q[17:9] * fraction_t[7:0];
    product_11 <= slope_q[17:9] * fraction_t[15:8];
    base_p <= base_q;
    exponent_p <= exponent_t;
  end

  // pair sums from product bit 9 up
  wire [17:0] pair_low_full;
  reg [16:0] pair_low;
  reg [24:0] pair_high;
  reg [23:0] base_r;
  reg [3:0] exponent_r;

  assign pair_low_full = {9'd0, product_00} + {1'd0, product_01};

  always @(posedge clk) begin
    pair_low <= pair_low_full[17:1];
    pair_high <= {8'd0, product_10} + {product_11, 8'd0};
    base_r <= base_p;
    exponent_r <= exponent_p;
  end

  // interpolation step, product bits 33:16
  wire [25:0] pair_sum;
  reg [17:0] step_q;
  reg [23:0] base_s;
  reg [3:0] exponent_s;

  assign pair_sum = {9'd0, pair_low} + {1'd0, pair_high};

  always @(posedge clk) begin
    step_q <= pair_sum[24:7];
    base_s <= base_r;
    exponent_s <= exponent_r;
  end

  // root and denormalization
  wire [24:0] root;
  wire [20:0] shifted;
  reg [19:0] radius_q;

  assign root = {1'b0, base_s} + {7'd0, step_q};
  assign shifted = root[24:4] >> exponent_s;

  always @(posedge clk) begin
    radius_q <= shifted[19:0];
  end

  assign radius = radius_q;

endmodule
