module efe_top_command #(
  parameter NUM_PARTITIONS = 8
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      ctrl_run,
  input  wire                      command_toggle,
  input  wire [NUM_PARTITIONS-1:0] command_mask,
  input  wire [5:0]                command_addr,
  input  wire [31:0]               command_data,
  input  wire                      command_clear,
  input  wire                      command_bist_start,
  output reg  [NUM_PARTITIONS-1:0] cfg_wr,
  output reg  [5:0]                cfg_addr,
  output reg  [31:0]               cfg_wdata,
  output reg                       ctl_run,
  output reg                       clear,
  output reg                       bist_request
);

  reg command_seen;

  // the axil command is held for two core cycles, so act on its toggle once
  wire command_new = command_toggle ^ command_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_seen <= 1'b0;
      cfg_wr <= {NUM_PARTITIONS{1'b0}};
      cfg_addr <= 6'd0;
      cfg_wdata <= 32'd0;
      ctl_run <= 1'b0;
      clear <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      command_seen <= command_toggle;
      cfg_wr <= command_new ? command_mask : {NUM_PARTITIONS{1'b0}};
      if (command_new) begin
        cfg_addr <= command_addr;
        cfg_wdata <= command_data;
      end
      ctl_run <= ctrl_run;
      clear <= command_new & command_clear;
      bist_request <= command_new & command_bist_start;
    end
  end

endmodule
