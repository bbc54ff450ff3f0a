source flow/lib/common.tcl
source flow/$block/setup.tcl

# one corner a session: with several loaded, the fast view gets the slow clock-to-output
set corner $::env(CORNER)
set stage $::env(STAGE)
set corners [dict create $corner [dict get {slow SS typical TT fast FF} $corner]]
set ::env(EFE_VIEWS) 1

read_platform
read_db $out/$stage.odb
set_layer_parasitics
set spef $out/$stage.$corner.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  puts "views: no $spef, parasitics estimated from placement"
  estimate_parasitics -placement
}
if {$stage ni {2_1_global 2_2_repair 2_place}} {
  set ::clock_tree_built 1
}
read_mode_sdc func
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

write_timing_model -scene $corner -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
puts "views: $corner written from $stage"
