module efe_taus88 (
  input clk,
  input rst_n,
  input load,
  input [95:0] seed,
  input advance,
  output [31:0] value
);

  reg [31:0] s1;
  reg [31:0] s2;
  reg [31:0] s3;

  wire [31:0] feedback1;
  wire [31:0] feedback2;
  wire [31:0] feedback3;
  wire [31:0] next1;
  wire [31:0] next2;
  wire [31:0] next3;

  assign feedback1 = ((s1 << 13) ^ s1) >> 19;
  assign feedback2 = ((s2 << 2) ^ s2) >> 25;
  assign feedback3 = ((s3 << 3) ^ s3) >> 11;
  assign next1 = ((s1 & 32'hFFFFFFFE) << 12) ^ feedback1;
  assign next2 = ((s2 & 32'hFFFFFFF8) << 4) ^ feedback2;
  assign next3 = ((s3 & 32'hFFFFFFF0) << 17) ^ feedback3;

  // bit 4 set keeps every component clear of its forbidden low values
  always @(posedge clk) begin
    if (!rst_n) begin
      s1 <= 32'h00000010;
      s2 <= 32'h00000010;
      s3 <= 32'h00000010;
    end else if (load) begin
      s1 <= seed[31:0] | 32'h00000010;
      s2 <= seed[63:32] | 32'h00000010;
      s3 <= seed[95:64] | 32'h00000010;
    end else if (advance) begin
      s1 <= next1;
      s2 <= next2;
      s3 <= next3;
    end
  end

  assign value = s1 ^ s2 ^ s3;

endmodule
