# trial session of run record 32, kept as run: a database (DB) read with record 31's finished extraction,
# so the trial's new nets carry no parasitics, at one corner (CORNER, slow or fast); clock arrival of the
# partitions' pins, the top's registers and the AXI4-Lite registers (mean of early and late), setup and
# hold, and the endpoints under 5 ps. Run from the project root with BLOCK=efe_top.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corner $::env(CORNER)
set corners [dict filter $corners key $corner]
set ::clock_tree_built 1
read_platform
read_db $::env(DB)
set_layer_parasitics
read_mode_sdc func
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef
unset_case_analysis [get_ports bist_mode]
proc arr {pin} { expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0} }
set groups {}
foreach ck [all_registers -clock_pins] {
  set n [get_full_name $ck]
  set a [get_property $ck arrival_max_rise]
  if {$a eq ""} continue
  set a [arr $ck]
  set master [get_property [get_cells -of_objects $ck] ref_name]
  if {$master eq "efe_partition"} { dict lappend groups pins $a; continue }
  if {[string match u_axil_slave* $n] || [string match u_clock_gen.u_reset_sync* $n]} { dict lappend groups axil $a; continue }
  dict lappend groups top $a
}
dict for {g v} $groups {
  puts [format "WC %s %s %d min %.1f mean %.1f max %.1f" $corner $g [llength $v] [tcl::mathfunc::min {*}$v] [expr {[tcl::mathop::+ {*}$v]/[llength $v]}] [tcl::mathfunc::max {*}$v]]
}
puts [format "WC %s setup %.1f hold %.1f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
foreach kind {max min} {
  set n 0; set h {}
  foreach pe [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 1 -slack_max 5e-12] {
    incr n
    dict incr h [expr {int(floor([$pe slack] * 1e12 / 20.0)) * 20}]
  }
  puts "WC $corner $kind endpoints under 5 ps: $n, by 20 ps bins [lsort -stride 2 -integer $h]"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
