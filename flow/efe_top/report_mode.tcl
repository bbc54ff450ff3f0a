# one mode of a saved stage at one corner, on the parasitics that the stage's session wrote, as
# report_modes gives it in flow/efe_top/route.tcl
source flow/lib/common.tcl
source flow/$block/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner $::env(CORNER)
set corners [dict filter $corners key $corner]
set ::clock_tree_built 1
read_platform
read_db $out/$stage.odb
set_layer_parasitics
read_spef $out/reports/${stage}_$corner.spef
read_mode_sdc $mode
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]

set wns [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts [format "timing %s %s %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $stage $mode [dict get $corners $corner] $wns $hold $slews $caps]
sta::redirect_file_begin $out/reports/$stage.$mode.$corner.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
