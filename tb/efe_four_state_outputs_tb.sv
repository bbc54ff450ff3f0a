`timescale 1ns/1ps

module efe_four_state_outputs_tb;

  efe_four_state_tb bench ();

  // unknown samples of each control output apart, with the last time one was seen
  localparam int OUTPUTS = 14;
  int count [OUTPUTS];
  real last [OUTPUTS];
  string names [OUTPUTS] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp", "s_axil_arready",
                             "s_axil_rvalid", "s_axil_rresp", "s_axil_phase", "axil_clk_out", "m_axis_tvalid",
                             "m_axis_tlast", "bist_done", "bist_fail", "scan_out"};

  function automatic bit unknown(input logic [7:0] value);
    return ^value === 1'bx;
  endfunction

  always @(negedge bench.clk) begin
    if (bench.checking) begin
      logic [7:0] values [OUTPUTS];
      values = '{8'(bench.s_axil_awready), 8'(bench.s_axil_wready), 8'(bench.s_axil_bvalid), 8'(bench.s_axil_bresp),
                 8'(bench.s_axil_arready), 8'(bench.s_axil_rvalid), 8'(bench.s_axil_rresp), 8'(bench.s_axil_phase),
                 8'(bench.axil_clk_out), 8'(bench.m_axis_tvalid), 8'(bench.m_axis_tlast), 8'(bench.bist_done),
                 bench.bist_fail, 8'(bench.scan_out)};
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown(values[i])) begin
          count[i]++;
          last[i] = $realtime;
        end
      end
    end
  end

  final begin
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("OUTPUT %s unknown %0d last %0.1f", names[i], count[i], last[i]);
    end
  end

endmodule
