module efe_clock_gen (
  input  wire clk,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire rst_n,
  output wire core_clk,
  output wire core_rst_n,
  output wire axil_rst_n,
  output wire axil_clk,
  output wire axil_clk_out
);

  reg  axil_divider;
  wire axil_enable;

  efe_clock_mux u_clock_mux (
    .clk_0   (clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  efe_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_rst_n)
  );

  // divide by two
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      axil_divider <= 1'b0;
    end else begin
      axil_divider <= ~axil_divider;
    end
  end

  // every pulse passes during reset so that axil registers see it
  assign axil_enable = axil_divider | ~core_rst_n;

  efe_clock_gate u_axil_gate (
    .clk         (core_clk),
    .enable      (axil_enable),
    .test_enable (test_mode),
    .gclk        (axil_clk)
  );

  // Own synchronizer for the slave, so that its handshakes drop at once on
  // rst_n and its port timing starts from axil_clk. Both synchronizers see the
  // same edges while the gate passes every pulse, so they release together.
  efe_reset_sync u_axil_reset_sync (
    .clk        (axil_clk),
    .rst_n      (rst_n),
    .rst_sync_n (axil_rst_n)
  );

  assign axil_clk_out = axil_clk;

endmodule
