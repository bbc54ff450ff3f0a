module efe_noise_log (
  input clk,
  input [47:0] uniform,
  output [29:0] half_energy
);

  // coarse normalization by whole bytes
  reg [2:0] group;
  wire [47:0] coarse_full;
  reg [30:0] coarse_q;
  reg [2:0] group_q;

  always @(*) begin
    casez ({|uniform[47:40], |uniform[39:32], |uniform[31:24], |uniform[23:16], |uniform[15:8]})
      5'b1????: group = 3'd0;
      5'b01???: group = 3'd1;
      5'b001??: group = 3'd2;
      5'b0001?: group = 3'd3;
      5'b00001: group = 3'd4;
      default: group = 3'd5;
    endcase
  end

  assign coarse_full = uniform << {group, 3'b000};

  always @(posedge clk) begin
    coarse_q <= coarse_full[47:17];
    group_q <= group;
  end

  // fine normalization inside the leading byte
  reg [2:0] fine;
  wire [30:0] fine_full;
  reg [5:0] index_q;
  reg [16:0] fraction_q;
  reg [5:0] leading_q;

  always @(*) begin
    casez (coarse_q[30:23])
      8'b1???????: fine = 3'd0;
      8'b01??????: fine = 3'd1;
      8'b001?????: fine = 3'd2;
      8'b0001????: fine = 3'd3;
      8'b00001???: fine = 3'd4;
      8'b000001??: fine = 3'd5;
      8'b0000001?: fine = 3'd6;
      default: fine = 3'd7;
    endcase
  end

  assign fine_full = coarse_q << fine;

  always @(posedge clk) begin
    index_q <= fine_full[29:24];
    fraction_q <= fine_full[23:7];
    leading_q <= {group_q, fine};
  end

  // table lookups
  wire [23:0] ln_base;
  wire [17:0] ln_slope;
  wire [29:0] ln_scale;
  reg [23:0] base_q;
  reg [17:0] slope_q;
  reg [29:0] scale_q;
  reg [16:0] fraction_t;

  efe_noise_ln_table u_ln_table (
    .index(index_q),
    .base(ln_base),
    .slope(ln_slope)
  );

  efe_noise_log_scale_table u_scale_table (
    .count(leading_q),
    .scale(ln_scale)
  );

  always @(posedge clk) begin
    base_q <= ln_base;
    slope_q <= ln_slope;
    scale_q <= ln_scale;
    fraction_t <= fraction_q;
  end

  // interpolation partial products
  wire [17:0] product_00_full;
  reg [8:0] product_00;
  reg [16:0] product_01;
  reg [17:0] product_10;
  reg [16:0] product_11;
  reg [29:0] offset_q;

  assign product_00_full = slope_q[8:0] * fraction_t[8:0];

  always @(posedge clk) begin
    product_00 <= product_00_full[17:9];
    product_01 <= slope_q[8:0] * fraction_t[16:9];
    product_10 <= slope_q[17:9] * fraction_t[8:0];
    product_11 <= slope_q[17:9] * fraction_t[16:9];
    offset_q <= scale_q - {6'd0, base_q};
  end

  // pair sums from product bit 9 up, as bits 8:0 never carry
  reg [18:0] pair_low;
  reg [26:0] pair_high;
  reg [29:0] offset_p;

  always @(posedge clk) begin
    pair_low <= {10'd0, product_00} + {1'd0, product_10};
    pair_high <= {10'd0, product_01} + {1'd0, product_11, 9'd0};
    offset_p <= offset_q;
  end

  // interpolation step, product bits 34:17
  wire [26:0] pair_sum;
  reg [17:0] step_q;
  reg [29:0] offset_s;

  assign pair_sum = {8'd0, pair_low} + pair_high;

  always @(posedge clk) begin
    step_q <= pair_sum[25:8];
    offset_s <= offset_p;
  end

  // half of -2 ln u0
  reg [29:0] half_q;

  always @(posedge clk) begin
    half_q <= offset_s - {12'd0, step_q};
  end

  assign half_energy = half_q;

endmodule
