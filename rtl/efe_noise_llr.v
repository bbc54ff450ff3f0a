module efe_noise_llr (
  input clk,
  input [19:0] radius,
  input [15:0] magnitude,
  input negative,
  input [15:0] llr_offset,
  input [15:0] llr_gain,
  output [5:0] llr
);

  // sample partial products
  wire [17:0] sample_00_full;
  reg [9:0] sample_00;
  reg [17:0] sample_01;
  reg [17:0] sample_10;
  reg [17:0] sample_11;
  reg negative_a;

  assign sample_00_full = radius[9:0] * magnitude[7:0];

  always @(posedge clk) begin
    sample_00 <= sample_00_full[17:8];
    sample_01 <= radius[9:0] * magnitude[15:8];
    sample_10 <= radius[19:10] * magnitude[7:0];
    sample_11 <= radius[19:10] * magnitude[15:8];
    negative_a <= negative;
  end

  // sample pair sums from product bit 10 up
  wire [18:0] sample_low_full;
  reg [16:0] sample_low;
  reg [25:0] sample_high;
  reg negative_b;

  assign sample_low_full = {9'd0, sample_00} + {1'd0, sample_01};

  always @(posedge clk) begin
    sample_low <= sample_low_full[18:2];
    sample_high <= {8'd0, sample_10} + {sample_11, 8'd0};
    negative_b <= negative_a;
  end

  // sample magnitude, product bits 35:16
  wire [26:0] sample_sum;
  reg [19:0] sample_q;
  reg negative_c;

  assign sample_sum = {10'd0, sample_low} + {1'd0, sample_high};

  always @(posedge clk) begin
    sample_q <= sample_sum[25:6];
    negative_c <= negative_b;
  end

  // gain partial products
  reg [17:0] gain_00;
  reg [17:0] gain_01;
  reg [17:0] gain_10;
  reg [17:0] gain_11;
  reg negative_d;

  always @(posedge clk) begin
    gain_00 <= llr_gain[7:0] * sample_q[9:0];
    gain_01 <= llr_gain[15:8] * sample_q[9:0];
    gain_10 <= llr_gain[7:0] * sample_q[19:10];
    gain_11 <= llr_gain[15:8] * sample_q[19:10];
    negative_d <= negative_c;
  end

  // gain pair sums from product bit 10 up, and whether bits 9:0 are zero
  wire [18:0] gain_low_full;
  reg [16:0] gain_low;
  reg [25:0] gain_high;
  reg gain_fraction;
  reg negative_e;

  assign gain_low_full = {9'd0, gain_00[17:8]} + {1'd0, gain_01};

  always @(posedge clk) begin
    gain_low <= gain_low_full[18:2];
    gain_high <= {8'd0, gain_10} + {gain_11, 8'd0};
    gain_fraction <= (|gain_low_full[1:0]) || (|gain_00[7:0]);
    negative_e <= negative_d;
  end

  // scaled magnitude m, kept as m >> 16 and whether m[15:0] is nonzero
  wire [26:0] gain_sum;
  reg [19:0] scaled_q;
  reg scaled_fraction;
  reg negative_f;

  assign gain_sum = {10'd0, gain_low} + {1'd0, gain_high};

  always @(posedge clk) begin
    scaled_q <= gain_sum[25:6];
    scaled_fraction <= gain_fraction || (|gain_sum[5:0]);
    negative_f <= negative_e;
  end

  // y >> 16 is offset + 128 plus or minus m >> 16, less one when m is
  // subtracted and m[15:0] is nonzero. the 128 is the rounding term 2^23.
  wire [21:0] bias;
  wire [21:0] term;
  wire [21:0] total;
  wire [13:0] level;
  wire above;
  wire below;
  reg [5:0] llr_q;

  assign bias = {6'd0, llr_offset} + 22'd128;
  assign term = {2'b00, scaled_q} ^ {22{negative_f}};
  assign total = bias + term + {21'd0, negative_f && !scaled_fraction};
  assign level = total[21:8];
  assign above = !level[13] && (|level[12:5]);
  assign below = level[13] && !((&level[12:5]) && (|level[4:0]));

  always @(posedge clk) begin
    if (above) begin
      llr_q <= 6'd31;
    end else if (below) begin
      llr_q <= 6'b100001;
    end else begin
      llr_q <= level[5:0];
    end
  end

  assign llr = llr_q;

endmodule
