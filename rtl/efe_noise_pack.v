module efe_noise_pack (
  input clk,
  input rst_n,
  input restart,
  input pair_valid,
  input [11:0] pair,
  input word_ready,
  output word_valid,
  output [255:0] word_data
);

  // packing register, first pair at the bottom
  reg [3:0] count;
  reg [179:0] partial;
  wire complete;
  wire [191:0] filled;

  assign complete = pair_valid && (count == 4'd15);
  assign filled = {pair, partial};

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      count <= 4'd0;
    end else if (pair_valid) begin
      count <= count + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (pair_valid) begin
      partial <= {pair, partial[179:12]};
    end
  end

  // two-word queue, never full when a word completes because of the credit
  // count upstream
  reg [191:0] head;
  reg [191:0] tail;
  reg head_valid;
  reg tail_valid;
  wire taken;

  assign taken = head_valid && word_ready;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !taken) || tail_valid || complete;
      tail_valid <= taken ? (tail_valid && complete) : (tail_valid || (head_valid && complete));
    end
  end

  always @(posedge clk) begin
    if (tail_valid && taken) begin
      head <= tail;
    end else if (complete && (taken || !head_valid)) begin
      head <= filled;
    end
  end

  always @(posedge clk) begin
    if (complete) begin
      tail <= filled;
    end
  end

  // 6-bit values widened to 8 bits
  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : g_widen
      assign word_data[8 * k +: 8] = {{2{head[6 * k + 5]}}, head[6 * k +: 6]};
    end
  endgenerate

  assign word_valid = head_valid;

endmodule
