source flow/lib/common.tcl
source flow/$block/setup.tcl

load_stage 2_1_global func
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# the mode pins are constant in every mode, so repair would leave their nets (scan_en reaches every flop)
# unbuffered; they are repaired with the case analysis lifted
source flow/$block/eco.tcl
# the clock gates stay free: a dont_touch gate bars buffering its test_mode input (RSZ-3006 at the top),
# and the memory gate's clone of record 11 comes from the tree builder's gate cloning, not from this repair
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
repair_design {*}$repair_design_args
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
report_stage 2_2_repair
save_stage 2_2_repair

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
