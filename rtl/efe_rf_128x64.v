module efe_rf_128x64 (
  input clk,
  input bist_mode,
  input ren,
  input [6:0] raddr,
  input wen,
  input [6:0] waddr,
  input [63:0] wdata,
  input t_ren,
  input [6:0] t_raddr,
  input t_wen,
  input [6:0] t_waddr,
  input [63:0] t_wdata,
  output [63:0] rdata
);

  wire rf_ren;
  wire [6:0] rf_raddr;
  wire rf_wen;
  wire [6:0] rf_waddr;
  wire [63:0] rf_wdata;

  // test ports
  assign rf_ren = bist_mode ? t_ren : ren;
  assign rf_raddr = bist_mode ? t_raddr : raddr;
  assign rf_wen = bist_mode ? t_wen : wen;
  assign rf_waddr = bist_mode ? t_waddr : waddr;
  assign rf_wdata = bist_mode ? t_wdata : wdata;

  fakeregfile_128x64 u_rf (
    .rclk(clk),
    .ren_in(rf_ren),
    .raddr_in(rf_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(rf_wen),
    .waddr_in(rf_waddr),
    .wdata_in(rf_wdata),
    .wmask_in({64{1'b1}})
  );

endmodule
