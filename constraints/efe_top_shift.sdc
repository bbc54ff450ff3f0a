# clocks
# the clock mux passes scan_clk to every register of both levels, and every clock gate is open
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# the AXI4-Lite gate is open, so the bridge's forwarded clock is the scan clock, defined on the port; its
# source is the clock pin, since with the gate's output as the source OpenSTA's timing run did not end
create_generated_clock -name axil_clk_out -source [get_ports scan_clk] -divide_by 1 [get_ports axil_clk_out]

set_clock_uncertainty -setup 30 [get_clocks {scan_clk axil_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk axil_clk_out}]

# mode pins
# scan shift: the mux passes scan_clk and every clock gate is open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# core reset: asynchronous at the pin, held inactive by the tester through shift
# its wire to the synchronizer is bounded to one core period, as in the functional mode
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
# an asynchronous input has no hold relation to the scan clock
set_false_path -hold -from [get_ports rst_n]

# scan chains
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# every other port is held by the tester through shift and timed as in the functional mode: the AXI4-Lite
# ports against axil_clk_out at its pin, since the bridge launches and samples on the forwarded clock in
# every mode, and the stream's ready and the status outputs against the mean arrival of the scan clock.
# Against that mean the AXI4-Lite inputs missed hold by 191 ps at SS in run record 30, at registers that
# the gate's branch clocks 275 ps after the mean, a relation that no functional mode has
set axil_inputs [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] s_axil_phase}]
set_input_delay -clock axil_clk_out -max 1000 $axil_inputs
set_input_delay -clock axil_clk_out -min 0 $axil_inputs
set_output_delay -clock axil_clk_out -max 1000 $axil_outputs
set_output_delay -clock axil_clk_out -min 0 $axil_outputs
set others [get_ports m_axis_tready]
set_input_delay {*}$scan -max 1000 $others
set_input_delay {*}$scan -min 0 $others
set outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast bist_done bist_fail[*]}]
set_output_delay {*}$scan -max 1000 $outputs
set_output_delay {*}$scan -min 0 $outputs
