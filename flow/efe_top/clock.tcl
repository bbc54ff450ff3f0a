# clock nets are estimated on M5; the trunk is routed higher and wider, so this errs long
set_wire_rc -clock -layer M5

# the functional and bist constraints give the forwarded clock port no output delay, and the flow's
# check stops on it as an unconstrained endpoint; the flow times it against axil_clk with none
if {[llength [get_clocks -quiet axil_clk]]} {
  set_output_delay -clock axil_clk 0 [get_ports axil_clk_out]
}

# M8 and M9 resistance for the grid checks
source flow/efe_top/layers.tcl
