source flow/lib/common.tcl
source flow/$block/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
load_stage $stage $mode
source flow/$block/clock.tcl
estimate_parasitics -placement

file mkdir $out/reports
set report $out/reports/$stage.$mode.txt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set handle [open $out/reports/$stage.$mode.csv w]
puts $handle [format "%s,%s,%.1f,%.1f,%.1f" $stage $mode $wns $tns $hold]
close $handle
puts [format "timing %s %s: wns %.1f ps, tns %.1f ps, hold %.1f ps" $stage $mode $wns $tns $hold]

sta::redirect_file_begin $report
puts [format "wns %.1f ps, tns %.1f ps, hold %.1f ps\n" $wns $tns $hold]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 -corner slow
report_checks -path_delay min -group_path_count 5 -digits 1 -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# worst slack and failing endpoints by unit, to trace long paths to the rtl
set units {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack -corner slow] {
  set end [get_full_name [$path pin]]
  set slack [expr {[sta::time_sta_ui [$path slack]]}]
  set parts [split $end .]
  set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
  regsub {\\?\[\d+\\?\]$} $unit {} unit
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 $end [get_full_name [[[$path path] start_path] pin]]]
  }
  if {$slack < 0} {
    dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
  }
}
set handle [open $out/reports/$stage.$mode.units.txt w]
puts $handle [format "%-36s %9s %8s  %s" unit "slack ps" failing "worst endpoint <- startpoint"]
foreach {unit row} [lsort -real -stride 2 -index {1 0} $units] {
  puts $handle [format "%-36s %9.1f %8d  %s <- %s" $unit {*}$row]
}
close $handle
