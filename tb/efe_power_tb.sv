`timescale 1ns/1ps

module efe_power_tb;

  efe_tb bench ();

  // activity of the design over one window of a run
  string saif_file;
  real start_ns;
  real end_ns;

  initial begin
    if ($value$plusargs("saif=%s", saif_file) && $value$plusargs("start_ns=%f", start_ns) &&
        $value$plusargs("end_ns=%f", end_ns)) begin
      #(start_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW from %0.3f ns", $realtime);
      #(end_ns - start_ns);
      $display("POWER WINDOW to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
