source flow/lib/common.tcl
source flow/$block/setup.tcl

load_stage 2_1_global func
source flow/$block/clock.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# the mode pins are constant in every mode, so repair would leave their nets (scan_en reaches every flop)
# unbuffered; they are repaired with the case analysis lifted
source flow/$block/eco.tcl
# clock gates are neither cloned nor resized by this repair, since a clone has no partner in the rtl;
# the tree needs them free again
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
unset_case_analysis [get_ports {test_mode scan_en bist_mode}]
repair_design {*}$repair_design_args
set_case_analysis 0 [get_ports {test_mode scan_en bist_mode}]
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
report_stage 2_2_repair
save_stage 2_2_repair

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage 2_place
save_stage 2_place
