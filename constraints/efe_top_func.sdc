# clocks
create_clock -name clk -period 1000 [get_ports clk]

# axil_clk: the gate passes every second core pulse, so the clock is defined on the gate's output, high
# for the pulse it passes (edges 1, 2 and 5 of clk); the gate's enable has no arc to its output, so the
# latency follows the core clock alone
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins {u_clock_gen.u_axil_gate.u_icg/GCLK}]

# the same clock forwarded to the bridge's port registers
create_generated_clock -name axil_clk_out -source [get_pins {u_clock_gen.u_axil_gate.u_icg/GCLK}] -divide_by 1 \
  [get_ports axil_clk_out]

set_clock_uncertainty -setup 30 [get_clocks {clk axil_clk axil_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk axil_clk_out}]

# mode pins
# functional mode: scan and memory bist off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# core reset: asynchronous at the pin, it enters only the reset synchronizer
# the synchronizer's output reaches the AXI4-Lite ports only through two more axil_clk registers
# its wire to the synchronizer is bounded to one core period, since every asynchronous input keeps a bound
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# an asynchronous input has no hold relation to the core clock
set_false_path -hold -from [get_ports rst_n]

# AXI4-Lite, against axil_clk_out at its pin: the bridge launches and samples on the forwarded clock,
# whose propagated arrival at the port the timer adds to every delay
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] s_axil_phase}]
set_input_delay -clock axil_clk_out -max 1000 $axil_inputs
set_input_delay -clock axil_clk_out -min 0 $axil_inputs
set_output_delay -clock axil_clk_out -max 1000 $axil_outputs
set_output_delay -clock axil_clk_out -min 0 $axil_outputs

# AXI4-Stream and bist status, against the mean arrival of clk
set core [at_mean_arrival clk]
set stream_inputs [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast bist_done bist_fail[*]}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# scan ports carry no data outside shift
set_input_delay {*}$core -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_en is 0 here by case analysis, so every scan flop takes D: scan_in reaches only SI pins (partition
# 0's first flops), whose value no register takes, and the tester samples scan_out only in shift. Setup
# is therefore not timed on them; hold stays, since it is the shift check on the same wire and tree.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
