// simulation model written from the macro's LEF and Liberty pins: one read
// port on rclk and one write port with a bit mask on wclk.  A read and a write
// of one address on one edge return the old word.
module fakeregfile_128x64 (
  input rclk,
  input ren_in,
  input [6:0] raddr_in,
  output reg [63:0] rdata_out,
  input wclk,
  input wen_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  reg [63:0] merged;
  reg [63:0] stored;

  efe_sram_fault #(.WIDTH(64), .DEPTH(128)) u_fault ();

  always @(posedge wclk) begin
    if (wen_in) begin
      merged = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= u_fault.on_write(waddr_in, merged);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      stored = memory[raddr_in];
      rdata_out <= u_fault.on_read(raddr_in, stored);
    end
  end


endmodule
