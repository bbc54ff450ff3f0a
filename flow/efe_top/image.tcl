# boxes of the top's layout for flow/efe_top/image.py: partitions, cells, the trunk's buffers and
# wires, the M7 straps and the bump pads
source flow/lib/common.tcl
source flow/efe_top/setup.tcl
read_platform
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $out/$stage.odb
set chip [ord::get_db_block]
set handle [open $out/$stage.boxes w]
set die [$chip getDieArea]
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match clock_* [$inst getName]]} {
    set kind trunk
  } else {
    set kind cell
  }
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach net [$chip getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in {M7 M9}} {
          puts $handle "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  } elseif {[string match clock_trunk* [$net getName]] || [$net getName] eq "clock_root"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        puts $handle "route [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
close $handle
puts "wrote $out/$stage.boxes"
