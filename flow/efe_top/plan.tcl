# the partitions by index, from their instance names
proc partition_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {gen_partition\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      error "plan: block [$inst getName] is not a partition"
    }
    dict set found $index $inst
  }
  set sorted {}
  foreach index [lsort -integer [dict keys $found]] {
    dict set sorted $index [dict get $found $index]
  }
  return $sorted
}

# the collector column's x range in um: the gap between the two partitions on either side of it
proc collector_column {} {
  global collector_slot
  set partitions [partition_instances]
  set west [[dict get $partitions [expr {$collector_slot - 1}]] getBBox]
  set east [[dict get $partitions $collector_slot] getBBox]
  return [list [expr {[$west xMax] / 1000.0}] [expr {[$east xMin] / 1000.0}]]
}

# the horizontal channel between the rows, in um
proc channel_rows {} {
  set low 0
  set high 1e9
  foreach {index inst} [partition_instances] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set high [expr {min($high, [$box yMin] / 1000.0)}]
    } else {
      set low [expr {max($low, [$box yMax] / 1000.0)}]
    }
  }
  return [list $low $high]
}
