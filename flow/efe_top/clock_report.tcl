# insertion delay and skew of both levels at one corner a session, from the extracted layout: the trunk
# from the clk pin to each partition's clock pin, the top's registers, and the partitions' registers
# behind their pins as their Liberty's clock tree paths give them
source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/efe_top/setup.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corners [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_platform
read_db $out/$stage.odb
set_layer_parasitics
set ::clock_tree_built 1
read_mode_sdc func
source flow/efe_top/clock.tcl
set_propagated_clock [all_clocks]
if {[file exists $out/$stage.spef]} {
  read_spef $out/$stage.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# the partition's register latencies behind its clock pin at this corner
set handle [open [dict get $block_views efe_partition $corner]]
set text [read $handle]
close $handle
set start [string first {pin("clk")} $text]
set clock_pin [string range $text $start [string first {pin(} $text [expr {$start + 1}]]]
set pattern {_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}
regexp min$pattern $clock_pin -> inside_min
regexp max$pattern $clock_pin -> inside_max

lassign [clock_sink_latencies] registers macros
set pins {}
foreach row $macros {
  lappend pins [expr {[dict get [lindex $row 1] clk $corner] * 1e12}]
  puts [format "clock %s: %s at %.1f ps" $corner [lindex $row 0] [lindex $pins end]]
}
set top {}
foreach row $registers {
  dict for {clock times} [lindex $row 1] {
    lappend top [expr {[dict get $times $corner] * 1e12}]
  }
}
set top_min [tcl::mathfunc::min {*}$top]
set top_max [tcl::mathfunc::max {*}$top]
set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
set pin_min [tcl::mathfunc::min {*}$pins]
set pin_max [tcl::mathfunc::max {*}$pins]
set inner_min [expr {$pin_min + $inside_min}]
set inner_max [expr {$pin_max + $inside_max}]
puts [format "clock %s (%s): trunk to the partition pins %.1f to %.1f ps, spread %.1f" $corner $parasitics $pin_min $pin_max [expr {$pin_max - $pin_min}]]
puts [format "clock %s: top registers %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $top_min $top_max $top_mean [expr {$top_max - $top_min}]]
puts [format "clock %s: partition registers %.1f to %.1f ps (pins plus %.1f to %.1f inside)" $corner $inner_min $inner_max $inside_min $inside_max]
puts [format "clock %s: both levels %.1f to %.1f ps, skew %.1f ps" $corner [expr {min($top_min, $inner_min)}] \
  [expr {max($top_max, $inner_max)}] [expr {max($top_max, $inner_max) - min($top_min, $inner_min)}]]
