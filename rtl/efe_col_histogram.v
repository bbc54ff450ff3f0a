module efe_col_histogram (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             count,
  input  wire [23:0]      bin,
  output wire [24*36-1:0] counts,
  output reg  [23:0]      filled
);

  // A bin that has not counted since the last reset or clear reads as zero,
  // so that a clear changes 24 flags and not 864 counter bits.
  reg [35:0] current;

  integer k;

  always @(*) begin
    current = 36'd0;
    for (k = 0; k < 24; k = k + 1) begin
      current = current | ({36{bin[k] & filled[k]}} & counts[36*k +: 36]);
    end
  end

  // read, then increment and write in the next cycle; a count of the bin being
  // written takes the written value
  reg        write_valid;
  reg [23:0] write_bin;
  reg [35:0] write_base;
  reg        write_full;

  wire [35:0] next;

  efe_col_increment #(
    .WIDTH (36)
  ) u_increment (
    .value (write_base),
    .next  (next)
  );

  // saturation known a cycle ahead, so that it is not behind the carries
  wire        current_full = &current;
  wire        next_full = (&write_base[35:1]) & ~write_base[0];
  wire [35:0] written = write_full ? write_base : next;
  wire        forward = write_valid & (|(write_bin & bin));

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= count;
    end
  end

  always @(posedge clk) begin
    write_bin <= bin;
    write_base <= forward ? written : current;
    write_full <= forward ? (write_full | next_full) : current_full;
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      filled <= 24'd0;
    end else if (write_valid) begin
      filled <= filled | write_bin;
    end
  end

  genvar b;
  generate
    for (b = 0; b < 24; b = b + 1) begin : gen_bin
      reg [35:0] value;

      always @(posedge clk) begin
        if (write_valid && write_bin[b]) begin
          value <= written;
        end
      end

      assign counts[36*b +: 36] = value;
    end
  endgenerate

endmodule
