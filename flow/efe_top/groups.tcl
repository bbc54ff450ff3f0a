# register groups by position, for the tree stage's clock gates (flow/efe_top/cts.tcl) and the routed
# ECO's clock leaves (flow/efe_top/eco_hold.tcl)

# points are {object {x y}}, positions in database units; their centroid
proc leaf_centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign [lindex $point 1] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# a group whose farthest point stands over radius (database units, Manhattan)
# from its centroid is cut in two about the midpoint of its wider extent, and each half again
proc leaf_groups {points radius} {
  lassign [leaf_centroid $points] cx cy
  set far 0.0
  foreach point $points {
    lassign [lindex $point 1] x y
    set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
  }
  if {$far <= $radius || [llength $points] < 2} { return [list $points] }
  set xs [lmap point $points {lindex $point 1 0}]
  set ys [lmap point $points {lindex $point 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set values [expr {$axis ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}]
  set low {}
  set high {}
  foreach point $points {
    if {[lindex $point 1 $axis] <= $middle} { lappend low $point } else { lappend high $point }
  }
  return [concat [leaf_groups $low $radius] [leaf_groups $high $radius]]
}
