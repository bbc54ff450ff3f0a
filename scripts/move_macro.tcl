# a bad floorplan for the check to reject: one west frame buffer moved 10 um into the core
source flow/lib/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
read_db build/$::env(BLOCK)/$stage.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setLocation [expr {[$box xMin] + 10000}] [$box yMin]
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] 10 um east"
    break
  }
}
write_db build/$::env(BLOCK)/moved_macro.odb
