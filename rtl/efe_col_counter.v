module efe_col_counter #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             clear,
  input  wire             count,
  output wire [WIDTH-1:0] value
);

  localparam SEGMENTS = (WIDTH + 7) / 8 - 1;
  localparam HIGH_WIDTH = WIDTH - 8;

  // The upper part moves once in 256 counts, so its carries are registered
  // from its own value and are settled long before the low byte wraps again.
  reg  [7:0]            low;
  reg  [HIGH_WIDTH-1:0] high;
  wire [SEGMENTS-2:0] segment_ones;
  wire [SEGMENTS-1:0] segment_carry;

  wire [HIGH_WIDTH-1:0] high_next;

  genvar s;
  generate
    for (s = 0; s < SEGMENTS; s = s + 1) begin : gen_segment
      localparam LOW = 8 * s;
      localparam TOP = (LOW + 8 > HIGH_WIDTH) ? HIGH_WIDTH - 1 : LOW + 7;

      assign high_next[TOP:LOW] = high[TOP:LOW] + {{(TOP-LOW){1'b0}}, segment_carry[s]};

      if (s < SEGMENTS - 1) begin : gen_ones
        reg ones;

        always @(posedge clk) begin
          if (!rst_n || clear) begin
            ones <= 1'b0;
          end else begin
            ones <= &high[TOP:LOW];
          end
        end

        assign segment_ones[s] = ones;
      end

      if (s == 0) begin : gen_first
        assign segment_carry[s] = 1'b1;
      end else begin : gen_rest
        reg carry;

        always @(posedge clk) begin
          if (!rst_n || clear) begin
            carry <= 1'b0;
          end else begin
            carry <= &segment_ones[s-1:0];
          end
        end

        assign segment_carry[s] = carry;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      low <= 8'd0;
      high <= {HIGH_WIDTH{1'b0}};
    end else if (count) begin
      low <= low + 1'b1;
      if (&low) begin
        high <= high_next;
      end
    end
  end

  assign value = {high, low};

endmodule
