module efe_dec_posterior (
  input clk,
  input [2:0] read_select,
  input read_forward,
  input [1535:0] ram_rdata,
  input [63:0] new_use_min1,
  input [63:0] new_use_min2,
  input [319:0] new_min1,
  input [319:0] new_min2,
  input [63:0] new_negative,
  input [5:0] shift_amount,
  input [63:0] old_use_min1,
  input [63:0] old_use_min2,
  input [319:0] old_min1,
  input [319:0] old_min2,
  input [63:0] old_negative,
  output [63:0] posterior_hard,
  output [63:0] shifted_hard,
  output reg [511:0] qnew
);

  // sat(value + magnitude) or sat(value - magnitude), limited to -127..127;
  // the carry of the low five bits selects among precomputed upper bits
  function [7:0] add_saturate;
    input [7:0] value;
    input [4:0] magnitude;
    input subtract;
    reg [5:0] low;
    reg [3:0] upper;
    reg [3:0] upper_plus;
    reg [3:0] upper_minus;
    reg [8:0] sum;
    reg high_limit;
    reg low_limit;
    begin
      low = {1'b0, value[4:0]} + {1'b0, magnitude ^ {5{subtract}}} + {5'd0, subtract};
      upper = {value[7], value[7:5]};
      upper_plus = upper + 4'd1;
      upper_minus = upper - 4'd1;
      if (subtract) begin
        sum = {low[5] ? upper : upper_minus, low[4:0]};
      end else begin
        sum = {low[5] ? upper_plus : upper, low[4:0]};
      end
      high_limit = !sum[8] && sum[7];
      low_limit = sum[8] && (!sum[7] || sum[6:0] == 7'd0);
      // both limits, 0x7f and 0x81, have bit 0 set
      add_saturate = {sum[8], (sum[6:1] | {6{high_limit}}) & ~{6{low_limit}}, sum[0] | high_limit | low_limit};
    end
  endfunction

  // bank read mux, or the forwarded column from the qnew register; whether
  // rnew subtracts is settled here, off the adder's path
  wire [511:0] selected;
  reg [511:0] word;
  reg [63:0] new_subtract;

  assign selected = ({512{read_select[0]}} & ram_rdata[0 +: 512]) | ({512{read_select[1]}} & ram_rdata[512 +: 512]) | ({512{read_select[2]}} & ram_rdata[1024 +: 512]) | ({512{read_forward}} & qnew);

  always @(posedge clk) begin
    word <= selected;
  end

  // posterior and extrinsic per lane
  reg [511:0] posterior;
  wire [511:0] shifted;
  wire [511:0] posterior_next;
  wire [511:0] qnew_next;

  genvar lane;
  generate
    for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
      wire [4:0] new_magnitude;
      wire [4:0] old_magnitude;

      assign new_magnitude = ({5{new_use_min1[lane]}} & new_min1[5*lane +: 5]) | ({5{new_use_min2[lane]}} & new_min2[5*lane +: 5]);
      assign old_magnitude = ({5{old_use_min1[lane]}} & old_min1[5*lane +: 5]) | ({5{old_use_min2[lane]}} & old_min2[5*lane +: 5]);
      // rnew is negative when its unit's sign differs from the word's own
      always @(posedge clk) begin
        new_subtract[lane] <= new_negative[lane] ^ selected[8*lane + 7];
      end

      assign posterior_next[8*lane +: 8] = add_saturate(word[8*lane +: 8], new_magnitude, new_subtract[lane]);
      assign posterior_hard[lane] = posterior[8*lane + 7];
      assign shifted_hard[lane] = shifted[8*lane + 7];
      // qnew = p - rold, so a negative rold adds
      assign qnew_next[8*lane +: 8] = add_saturate(shifted[8*lane +: 8], old_magnitude, !old_negative[lane]);
    end
  endgenerate

  always @(posedge clk) begin
    posterior <= posterior_next;
    qnew <= qnew_next;
  end

  efe_dec_shifter u_shifter (
    .clk(clk),
    .lanes_in(posterior),
    .amount(shift_amount),
    .lanes_out(shifted)
  );

endmodule
