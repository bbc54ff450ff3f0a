module efe_noise_sine (
  input clk,
  input [15:0] angle,
  output [15:0] cos_magnitude,
  output cos_negative,
  output [15:0] sin_magnitude,
  output sin_negative
);

  // psi = 2^15 - phi is the bitwise complement of phi above its odd bit
  wire [13:0] phi;
  wire [13:0] psi;

  assign phi = angle[13:0];
  assign psi = ~angle[13:0];

  // table lookups
  wire [15:0] phi_base;
  wire [10:0] phi_slope;
  wire [15:0] psi_base;
  wire [10:0] psi_slope;
  reg [15:0] phi_base_q;
  reg [10:0] phi_slope_q;
  reg [8:0] phi_offset_q;
  reg [15:0] psi_base_q;
  reg [10:0] psi_slope_q;
  reg [8:0] psi_offset_q;
  reg [1:0] quadrant_q;

  efe_noise_sine_table u_phi_table (
    .index(phi[13:8]),
    .base(phi_base),
    .slope(phi_slope)
  );

  efe_noise_sine_table u_psi_table (
    .index(psi[13:8]),
    .base(psi_base),
    .slope(psi_slope)
  );

  always @(posedge clk) begin
    phi_base_q <= phi_base;
    phi_slope_q <= phi_slope;
    phi_offset_q <= {phi[7:0], 1'b1};
    psi_base_q <= psi_base;
    psi_slope_q <= psi_slope;
    psi_offset_q <= {psi[7:0], 1'b1};
    quadrant_q <= angle[15:14];
  end

  // interpolation partial products
  wire [14:0] phi_product_full;
  wire [14:0] psi_product_full;
  reg [10:0] phi_product_low;
  reg [15:0] phi_product_high;
  reg [10:0] psi_product_low;
  reg [15:0] psi_product_high;
  reg [15:0] phi_base_p;
  reg [15:0] psi_base_p;
  reg [1:0] quadrant_p;

  assign phi_product_full = phi_slope_q * phi_offset_q[3:0];
  assign psi_product_full = psi_slope_q * psi_offset_q[3:0];

  always @(posedge clk) begin
    phi_product_low <= phi_product_full[14:4];
    phi_product_high <= phi_slope_q * phi_offset_q[8:4];
    psi_product_low <= psi_product_full[14:4];
    psi_product_high <= psi_slope_q * psi_offset_q[8:4];
    phi_base_p <= phi_base_q;
    psi_base_p <= psi_base_q;
    quadrant_p <= quadrant_q;
  end

  // interpolation steps, product bits 19:9
  wire [15:0] phi_sum;
  wire [15:0] psi_sum;
  reg [10:0] phi_step;
  reg [10:0] psi_step;
  reg [15:0] phi_base_s;
  reg [15:0] psi_base_s;
  reg [1:0] quadrant_s;

  assign phi_sum = {5'd0, phi_product_low} + phi_product_high;
  assign psi_sum = {5'd0, psi_product_low} + psi_product_high;

  always @(posedge clk) begin
    phi_step <= phi_sum[15:5];
    psi_step <= psi_sum[15:5];
    phi_base_s <= phi_base_p;
    psi_base_s <= psi_base_p;
    quadrant_s <= quadrant_p;
  end

  // interpolation sums and quadrant
  wire [15:0] sin_value;
  wire [15:0] cos_value;
  reg [15:0] cos_q;
  reg [15:0] sin_q;
  reg cos_negative_q;
  reg sin_negative_q;

  assign sin_value = phi_base_s + {5'd0, phi_step};
  assign cos_value = psi_base_s + {5'd0, psi_step};

  always @(posedge clk) begin
    cos_q <= quadrant_s[0] ? sin_value : cos_value;
    sin_q <= quadrant_s[0] ? cos_value : sin_value;
    cos_negative_q <= quadrant_s[1] ^ quadrant_s[0];
    sin_negative_q <= quadrant_s[1];
  end

  assign cos_magnitude = cos_q;
  assign cos_negative = cos_negative_q;
  assign sin_magnitude = sin_q;
  assign sin_negative = sin_negative_q;

endmodule
