module efe_ram_64x256 (
  input clk,
  input bist_mode,
  input ce,
  input we,
  input [5:0] addr,
  input [255:0] wdata,
  input t_ce,
  input t_we,
  input [5:0] t_addr,
  input [255:0] t_wdata,
  output [255:0] rdata
);

  wire ram_ce;
  wire ram_we;
  wire [5:0] ram_addr;
  wire [255:0] ram_wdata;

  // test ports
  assign ram_ce = bist_mode ? t_ce : ce;
  assign ram_we = bist_mode ? t_we : we;
  assign ram_addr = bist_mode ? t_addr : addr;
  assign ram_wdata = bist_mode ? t_wdata : wdata;

  fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(rdata)
  );

endmodule
