source flow/lib/common.tcl
source flow/$block/setup.tcl

set ::clock_tree_built 1
# the routed database, or the hold ECO's where the block has one
load_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "4_2_route"}] func
set_propagated_clock [all_clocks]

# fill every row; decaps first, since the grid wants them and they carry no signal pins; every
# threshold flavour, because a gap takes the implant of the cells beside it
set fill_cells {}
foreach tag $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# the database and the DEF go out before extraction, which drops the router's patches
save_stage final
write_def $out/final.def
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/final.v

# one extraction rule set for every corner; the views read it by corner name
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow typical fast} {
  file copy -force $out/final.spef $out/final.$corner.spef
}
report_stage final
