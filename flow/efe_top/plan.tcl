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

# the collector's area in um {left bottom right top}: in the band arrangement the gap between the rows,
# between the south row's outer vertical channels, in the column arrangement the gap between the
# partitions on either side of the column over the core's height
proc collector_region {} {
  global arrangement collector_slot
  set core [[ord::get_db_block] getCoreArea]
  if {$arrangement eq "band"} {
    lassign [channel_rows] low high
    set channels [south_channels]
    return [list [lindex $channels 0] $low [lindex $channels end] $high]
  }
  set partitions [partition_instances]
  set west [[dict get $partitions [expr {$collector_slot - 1}]] getBBox]
  set east [[dict get $partitions $collector_slot] getBBox]
  return [list [expr {[$west xMax] / 1000.0}] [expr {[$core yMin] / 1000.0}] [expr {[$east xMin] / 1000.0}] [expr {[$core yMax] / 1000.0}]]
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

# centres of the vertical channels between the south row's partitions, west to east, in um
proc south_channels {} {
  set edges {}
  foreach {index inst} [partition_instances] {
    if {[$inst getOrient] eq "R0"} continue
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
  }
  set edges [lsort -integer -index 0 $edges]
  set centres {}
  for {set k 1} {$k < [llength $edges]} {incr k} {
    lappend centres [expr {([lindex $edges $k-1 1] + [lindex $edges $k 0]) / 2000.0}]
  }
  return $centres
}

proc microns {value} { return [expr {round($value * 1000)}] }
