module efe_noise (
  input clk,
  input rst_n,
  input restart,
  input [191:0] seeds,
  input [15:0] llr_offset,
  input [15:0] llr_gain,
  output word_valid,
  output [255:0] word_data,
  input word_ready,
  output pair_step
);

  // the generators step only while every pair drawn and not yet sent has
  // room behind the pipeline (two queued words and 15 packed pairs), so the
  // pipeline itself never stalls
  localparam [5:0] PAIR_ROOM = 6'd47;

  reg step;
  reg [5:0] pairs_held;
  wire [5:0] pairs_next;
  wire word_taken;

  assign word_taken = word_valid && word_ready;
  assign pair_step = step;
  assign pairs_next = pairs_held + {5'd0, step} - {1'b0, word_taken, 4'd0};

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      pairs_held <= 6'd0;
      step <= 1'b0;
    end else begin
      pairs_held <= pairs_next;
      step <= pairs_next < PAIR_ROOM;
    end
  end

  // uniform generators
  wire [31:0] uniform_a;
  wire [31:0] uniform_b;
  wire [47:0] uniform;
  wire [15:0] angle;

  efe_taus88 u_taus_a (
    .clk(clk),
    .rst_n(rst_n),
    .load(restart),
    .seed(seeds[95:0]),
    .advance(step),
    .value(uniform_a)
  );

  efe_taus88 u_taus_b (
    .clk(clk),
    .rst_n(rst_n),
    .load(restart),
    .seed(seeds[191:96]),
    .advance(step),
    .value(uniform_b)
  );

  assign uniform = {uniform_a, uniform_b[31:17], 1'b1};
  assign angle = uniform_b[15:0];

  // sample valid along the pipeline, 22 stages from a step to the packer
  reg [21:0] in_flight;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      in_flight <= 22'd0;
    end else begin
      in_flight <= {in_flight[20:0], step};
    end
  end

  // radius, stages 1 to 14
  wire [29:0] half_energy;
  wire [19:0] radius;

  efe_noise_log u_log (
    .clk(clk),
    .uniform(uniform),
    .half_energy(half_energy)
  );

  efe_noise_sqrt u_sqrt (
    .clk(clk),
    .half_energy(half_energy),
    .radius(radius)
  );

  // angle delayed to meet the radius, sine in stages 11 to 14
  reg [159:0] angle_line;
  wire [15:0] cos_magnitude;
  wire cos_negative;
  wire [15:0] sin_magnitude;
  wire sin_negative;

  always @(posedge clk) begin
    angle_line <= {angle_line[143:0], angle};
  end

  efe_noise_sine u_sine (
    .clk(clk),
    .angle(angle_line[159:144]),
    .cos_magnitude(cos_magnitude),
    .cos_negative(cos_negative),
    .sin_magnitude(sin_magnitude),
    .sin_negative(sin_negative)
  );

  // channel llrs, stages 15 to 21
  wire [5:0] llr_even;
  wire [5:0] llr_odd;

  efe_noise_llr u_llr_even (
    .clk(clk),
    .radius(radius),
    .magnitude(cos_magnitude),
    .negative(cos_negative),
    .llr_offset(llr_offset),
    .llr_gain(llr_gain),
    .llr(llr_even)
  );

  efe_noise_llr u_llr_odd (
    .clk(clk),
    .radius(radius),
    .magnitude(sin_magnitude),
    .negative(sin_negative),
    .llr_offset(llr_offset),
    .llr_gain(llr_gain),
    .llr(llr_odd)
  );

  // packing and output queue
  efe_noise_pack u_pack (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .pair_valid(in_flight[21]),
    .pair({llr_odd, llr_even}),
    .word_ready(word_ready),
    .word_valid(word_valid),
    .word_data(word_data)
  );

endmodule
