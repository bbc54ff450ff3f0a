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
    # the route guides of the trunk's nets: this OpenROAD's dbWire gives no shape list to Tcl
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $handle "route [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
puts "wrote $out/$stage.boxes"
