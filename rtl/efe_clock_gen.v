module efe_clock_gen (
  input  wire clk,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire rst_n,
  output wire core_clk,
  output wire core_rst_n,
  output wire axil_port_rst_n,
  output wire axil_clk,
  output wire axil_clk_out
);

  reg axil_divider;

  efe_clock_mux u_clock_mux (
    .clk_0   (clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // The divider has no reset, so that axil_clk keeps one pulse in every two
  // core cycles through both edges of every reset. Any load would cut one
  // period short or stretch it, depending on the phase it met.
  always @(posedge core_clk) begin
    axil_divider <= ~axil_divider;
  end

  efe_clock_gate u_axil_gate (
    .clk         (core_clk),
    .enable      (axil_divider),
    .test_enable (test_mode),
    .gclk        (axil_clk)
  );

  // Synchronized on axil_clk, so that a pin pulse of any length holds the
  // reset for at least two divided edges and its release falls on one. The
  // core registers its copies from here, so the core and the slave's
  // registers leave reset on the same edge. The slave's ports take the copy
  // that changes only on divided edges and is released one edge later.
  efe_reset_sync u_reset_sync (
    .clk        (axil_clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n),
    .rst_port_n (axil_port_rst_n)
  );

  assign axil_clk_out = axil_clk;

endmodule
