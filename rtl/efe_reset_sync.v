module efe_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst_sync_n
);

  reg stage_0;
  reg stage_1;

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

  assign rst_sync_n = stage_1;

endmodule
