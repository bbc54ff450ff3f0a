source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
load_stage 3_cts func
set_propagated_clock [all_clocks]
source flow/$block/clock.tcl
source flow/$block/cts.tcl
source flow/$block/route.tcl
set_dont_use $dont_use_cells

# wide wire on the tree's upper nets: with the stock width the router took the long nets below the
# gates down to M2 and M3, 52 ps later on average than the same tree on a wide M4 and M5. The width is
# three times the minimum, since the deck bars even multiples on M4 and M5 (M4.W.3, M5.W.3)
if {[info exists clock_wide_layers]} {
  set widths {}
  set spacings {}
  foreach layer $clock_wide_layers {
    set tech [ord::get_db_tech]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
    lappend widths $layer [expr {3 * $width}]
    lappend spacings $layer [expr {2 * $width}]
  }
  create_ndr -name clock_wide -width $widths -spacing $spacings
  set wide 0
  foreach net [[ord::get_db_block] getNets] {
    # the port's own net stays at the stock rule: a wide wire at the clk pin left three M5 markers. So do
    # nets that reach a macro's pin, where a wide wire broke the macro's M4 spacing (record 25)
    if {[$net getSigType] ne "CLOCK" || [string match *leaf* [$net getName]] || [llength [$net getBTerms]]} continue
    set macro_pin 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin 1 }
    }
    if {$macro_pin} continue
    assign_ndr -ndr clock_wide -net [$net getName]
    incr wide
  }
  puts "clock: wide rule on $wide nets above the leaves"
}

set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
  -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# without -allow_congestion the router stops the run on any overflow that its iterations leave
global_route -congestion_iterations 50 -congestion_report_file $out/4_1_congestion.rpt -verbose
set overflow 0
puts "global route: overflow $overflow"
estimate_parasitics -global_routing

# antenna rules, where the technology has any, then slew and capacitance on the routed wire, with the
# mode pins free: the tree stage's repair saw placement's wire, and routing left 678 pins of the
# partition over the slew limit in run record 13
repair_antennas
if {![info exists repair_design_args]} { set repair_design_args {} }
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
repair_design {*}$repair_design_args
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]

# timing on global-route parasitics
# setup with bist_mode free, so that the functional and the BIST paths are repaired together: record 11
# missed setup by 38.5 ps in func and by 65.1 ps in bist at the same frame-buffer inputs, and the flow
# had repaired func alone
unset_case_analysis [get_ports bist_mode]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
set_case_analysis 0 [get_ports bist_mode]
# hold with every mode pin free, so that the shift paths are repaired as well as the functional ones
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/4_1_congestion_incremental.rpt
global_connect

estimate_parasitics -global_routing
report_clock_latency_spread
report_stage 4_1_grt $overflow
save_stage 4_1_grt

# every mode on the same parasitics
report_modes 4_1_grt
