# cell counts and areas of one database, as one line for slvt_share.py and utilization.py
source scripts/check_session.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

set counts {cell 0 tap 0 fill 0 macro 0 slvt 0 lvt 0 rvt 0 partitions 0}
set areas {cell 0.0 tap 0.0 fill 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
  if {$kind eq "cell"} {
    switch -glob [$master getName] {
      *_SL { dict incr counts slvt }
      *_L { dict incr counts lvt }
      *_R { dict incr counts rvt }
    }
  }
  if {[$master getName] eq "efe_partition"} { dict incr counts partitions }
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "census design %s cells %d slvt %d lvt %d rvt %d taps %d fill %d macros %d partitions %d cell_area %.2f tap_area %.2f fill_area %.2f macro_area %.2f core_area %.2f die_area %.2f" \
  [$block getName] [dict get $counts cell] [dict get $counts slvt] [dict get $counts lvt] [dict get $counts rvt] \
  [dict get $counts tap] [dict get $counts fill] [dict get $counts macro] [dict get $counts partitions] \
  [dict get $areas cell] [dict get $areas tap] [dict get $areas fill] [dict get $areas macro] \
  [expr {[$core dx] * double([$core dy]) / 1e6}] [expr {[$die dx] * double([$die dy]) / 1e6}]]
