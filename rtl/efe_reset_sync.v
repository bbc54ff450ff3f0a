module efe_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_sync_n,
  output wire rst_port_n
);

  reg stage_0;
  reg stage_1;
  reg port_0;
  reg port_1;

  // the only asynchronous clear in the design, so that assertion is immediate
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_0 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      stage_0 <= 1'b1;
      stage_1 <= stage_0;
    end
  end

  // The same reset through two plain registers from stage_1, for the ports,
  // so that stage_0 feeds stage_1 alone: it changes only on clock edges,
  // falls at the second or third edge after rst_sync_n and rises two edges
  // after it.
  always @(posedge clk) begin
    port_0 <= stage_1;
    port_1 <= port_0;
  end

  assign rst_sync_n = stage_1;
  assign rst_port_n = port_1;

endmodule
