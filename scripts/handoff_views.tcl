# netlists and one mode's SDC of a level's final database, for the hand-off folder
# usage: BLOCK=efe_partition|efe_top MODE=func|shift|bist OUTPUT=folder openroad -exit scripts/handoff_views.tcl
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corners [dict create slow SS]
set mode $::env(MODE)
set folder $::env(OUTPUT)
file mkdir $folder

read_platform
read_db $out/final.odb
set_layer_parasitics
read_spef $out/final.slow.spef
read_mode_sdc $mode
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $folder/${design}_$mode.sdc
puts "handoff_views: $folder/${design}_$mode.sdc"

if {$mode eq "func"} {
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} || [string match DECAP* [$cell getName]]
          || [string match FILLER* [$cell getName]] || [string match TAPCELL* [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/$design.v
  write_verilog -include_pwr_gnd $folder/${design}_physical.v
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $physical} { incr count }
  }
  puts "handoff_views: $folder/$design.v with $count instances, ${design}_physical.v with\
    [llength [[ord::get_db_block] getInsts]] and supply pins"
}
