# die: two rows of partition cells (outline plus channel) and the collector with its two half channels,
# as a band between the rows or as a column in each row; every cell must start on a whole bump pair
set partitions [partition_instances]
set count [dict size $partitions]
if {$count % 2} {
  error "floorplan: $count partitions do not make two rows"
}
set per_row [expr {$count / 2}]
set master [[dict get $partitions 0] getMaster]

# the abstract LEF states no symmetry, which would bar R180; a rotated block keeps its poly upright
$master setSymmetryX
$master setSymmetryY
set partition_width [expr {[$master getWidth] / 1000.0}]
set partition_height [expr {[$master getHeight] / 1000.0}]
set cell_width [expr {$partition_width + $channel}]
set cell_height [expr {$partition_height + $channel}]
set collector_span [expr {$collector_width + $channel}]
foreach {name size} [list "partition cell width" $cell_width "partition cell height" $cell_height "collector span" $collector_span] {
  if {abs($size / 100.0 - round($size / 100.0)) > 1e-9} {
    error "floorplan: $name $size um is not a multiple of 100 um"
  }
}
if {$arrangement eq "band"} {
  set die_width [expr {$per_row * $cell_width}]
  set die_height [expr {2 * $cell_height + $collector_span}]
} elseif {$arrangement eq "column"} {
  set die_width [expr {$per_row * $cell_width + $collector_span}]
  set die_height [expr {2 * $cell_height}]
} else {
  error "floorplan: no arrangement $arrangement"
}
puts [format "floorplan: partition %.0f x %.0f um, cell %.0f x %.0f um, %s %.0f um, die %.0f x %.0f um" \
  $partition_width $partition_height $cell_width $cell_height $arrangement $collector_span $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions 0 to per_row - 1 in the north row (R0), the rest in the south row (R180), west to east,
# so that every pin edge faces the channel between the rows
dict for {index inst} $partitions {
  set row [expr {$index / $per_row}]
  set slot [expr {$index % $per_row}]
  set x [expr {$slot * $cell_width + $channel / 2}]
  if {$arrangement eq "column" && $slot >= $collector_slot} {
    set x [expr {$x + $collector_span}]
  }
  if {$row == 0} {
    set y [expr {$cell_height + ($arrangement eq "band" ? $collector_span : 0) + $channel / 2}]
    set orientation R0
  } else {
    set y [expr {$channel / 2}]
    set orientation R180
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: partition %d %s at %.3f %.3f" $index $orientation [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# a partition pin off the M5 track grid gets a track of its own, or the router finds no access to it
# inside the block's obstruction (DRT-0073); the partition's clock pin sits exactly on its edge's centre
set chip [ord::get_db_block]
set m5_grid [$chip findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set added {}
dict for {index inst} $partitions {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($x - $m5_origin) % $m5_step && $x ni $added} {
      $m5_grid addGridPatternX $x 1 $m5_step
      lappend added $x
    }
  }
}
puts "floorplan: [llength $added] M5 tracks added for partition pins off the grid"

# the top's own logic stays in the collector's area; repair and clock buffers may still stand in the
# channels, since the blockages are soft
lassign [collector_region] collector_left collector_bottom collector_right collector_top
set core [$chip getCoreArea]
set outside [list [list [$core xMin] [$core yMin] [microns $collector_left] [$core yMax]] \
  [list [microns $collector_right] [$core yMin] [$core xMax] [$core yMax]] \
  [list [$core xMin] [$core yMin] [$core xMax] [microns $collector_bottom]] \
  [list [$core xMin] [microns $collector_top] [$core xMax] [$core yMax]]]
foreach box $outside {
  lassign $box left bottom right top
  if {$right <= $left || $top <= $bottom} continue
  set blockage [odb::dbBlockage_create $chip $left $bottom $right $top]
  $blockage setSoft
}
puts [format "floorplan: collector from %.3f %.3f to %.3f %.3f um" $collector_left $collector_bottom $collector_right $collector_top]

# top pins on the south edge, the clock on the M5 track nearest the middle of its channel. In the band
# arrangement the pins reach the band through the south row's two vertical channels, the AXI4-Lite ports
# at the western one and every other port at the eastern one, the clock's.
set pin_groups {}
set others {}
foreach bterm [$chip getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name eq "clk"} continue
  if {$arrangement eq "band" && ([string match s_axil_* $name] || $name eq "axil_clk_out")} {
    dict lappend pin_groups axil $name
  } else {
    lappend others $name
  }
}
if {$arrangement eq "band"} {
  lassign [south_channels] west_channel east_channel
  set clock_x $east_channel
  set regions [list axil [list [expr {$west_channel - $pin_reach}] [expr {$west_channel + $pin_reach}]] \
    others [list [expr {$east_channel - $pin_reach}] [expr {$east_channel + $pin_reach}]]]
} else {
  set clock_x [expr {($collector_left + $collector_right) / 2}]
  set regions [list others [list [expr {$collector_left + $channel / 2}] [expr {$collector_right - $channel / 2}]]]
}
dict set pin_groups others $others
set clock_x [expr {($m5_origin + round(($clock_x * 1000 - $m5_origin) / $m5_step) * $m5_step) / 1000.0}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.084] -pin_size {0.024 0.168}
dict for {group range} $regions {
  set_io_pin_constraint -pin_names [dict get $pin_groups $group] -region bottom:[join $range -]
}
place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance $pin_spacing

# every switching port gets a buffer at the pin, so that the port's wire and the logic behind it are
# repaired apart and input hold has a cell to work with; the mode pins are constant in every mode
set_dont_use $dont_use_cells
buffer_ports -inputs -outputs
