# writes a stage's placement density, macros, pins and supply straps as boxes for scripts/layout_image.py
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

# cell area in bins of ten rows square, in tenths of the bin
set bin 2700
set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
  dict incr area $key [expr {[$box getDX] * [$box getDY]}]
}
dict for {key used} $area {
  lassign $key column row
  set level [expr {min(9, int(10.0 * $used / ($bin * $bin)))}]
  set x [expr {$column * $bin}]
  set y [expr {$row * $bin}]
  puts $handle "density$level $x $y [expr {$x + $bin}] [expr {$y + $bin}]"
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
      if {[[$box getTechLayer] getName] eq "M6"} continue
      puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
