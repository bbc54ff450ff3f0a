// simulation model written from the macro's LEF and Liberty pins: one port,
// write when ce_in and we_in, read (one cycle) when ce_in alone; rd_out holds
// between reads.  +sram_fault selects an injected fault, see efe_sram_fault.
module fakeram7_64x256 (
  input clk,
  input ce_in,
  input we_in,
  input [5:0] addr_in,
  input [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] memory [0:63];
  reg [255:0] stored;

  efe_sram_fault #(.WIDTH(256), .DEPTH(64)) u_fault ();

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= u_fault.on_write(addr_in, wd_in);
    end
    if (ce_in && !we_in) begin
      stored = memory[addr_in];
      rd_out <= u_fault.on_read(addr_in, stored);
    end
  end

endmodule
