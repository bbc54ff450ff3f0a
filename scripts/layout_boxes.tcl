# writes the placed cells, macros, pins and supply straps of a stage as boxes for scripts/layout_image.py
source flow/lib/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "2_place"}]
read_db build/$::env(BLOCK)/$stage.odb
set block [ord::get_db_block]
set handle [open build/$::env(BLOCK)/$stage.boxes w]
set die [$block getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6}} {
        puts $handle "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
