# outline: a 1.2:1 rectangle holding the first synthesis's cells and the macros at 47%, each side
# rounded up so that it and the 12 um channel span whole pairs of bump pitches. The cell area is the
# first synthesis's (before the scan swap) and stays fixed, so that later netlists keep the outline
# and with it the top's bump lattice.
set utilization 0.47
set aspect 1.2
set channel 12.0
set core_margin 1.08
set cell_area 8710.2

set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set raw_width [expr {sqrt($core_target * $aspect) + 2 * $core_margin}]
set raw_height [expr {sqrt($core_target / $aspect) + 2 * $core_margin}]
set die_width [expr {ceil(($raw_width + $channel) / 100.0) * 100 - $channel}]
set die_height [expr {ceil(($raw_height + $channel) / 100.0) * 100 - $channel}]
puts [format "floorplan: first synthesis %.1f um2, macros %.1f um2, at 47%% %.1f x %.1f um, outline %.0f x %.0f um" \
  $cell_area $macro_area $raw_width $raw_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# place_macro snaps the pins onto tracks, which can push a macro past the core's top edge
proc place_on_track {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set excess [expr {[$box yMax] - [$core yMax]}]
  if {$excess > 0} {
    set track 48
    set lowered [expr {([$box yMin] - int(ceil($excess / double($track))) * $track) / 1000.0}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list [expr {[$box xMin] / 1000.0}] $lowered] \
      -orientation $orientation -exact -allow_overlap
  }
  return [expr {[[$inst getBBox] yMin] / 1000.0}]
}

# frame buffers: lanes 0 to 31 of each bank in the west column, 32 to 63 in the east, bank 0 at the
# north; the kit puts every pin on the macro's west edge, so the west column is mirrored to face the centre
set frame_buffers [instances_of fakeram7_64x256]
if {[llength $frame_buffers] != 6} {
  error "floorplan: [llength $frame_buffers] frame-buffer macros, 6 expected"
}
set columns {west {} east {}}
foreach inst $frame_buffers {
  set side [expr {[regexp $frame_buffer_east_pattern [string map {\\ {}} [$inst getName]]] ? "east" : "west"}]
  dict lappend columns $side $inst
}
foreach side {west east} {
  if {[llength [dict get $columns $side]] != 3} {
    error "floorplan: [llength [dict get $columns $side]] frame buffers match the $side column, 3 expected"
  }
}

set column_bottom {}
foreach side {west east} {
  set y $core_top
  foreach inst [dict get $columns $side] {
    lassign [macro_size $inst] width height
    set y [expr {$y - $height}]
    if {$side eq "west"} {
      set y [place_on_track $inst $core_left $y MY]
    } else {
      set y [place_on_track $inst [expr {$core_right - $width}] $y R0]
    }
    set y [expr {$y - $macro_halo}]
  }
  dict set column_bottom $side $y
}

# message store: one macro at the foot of each column, next to the check-node units, pins facing the centre
set message_store [instances_of fakeregfile_128x64]
if {[llength $message_store] != 2} {
  error "floorplan: [llength $message_store] message-store macros, 2 expected"
}
foreach inst $message_store side {west east} {
  lassign [macro_size $inst] width height
  set y [expr {[dict get $column_bottom $side] - $height}]
  if {$y < $core_bottom} {
    error "floorplan: the $side column and its message store don't fit the core height"
  }
  if {$side eq "west"} {
    place_on_track $inst $core_left $y MY
  } else {
    place_on_track $inst [expr {$core_right - $width}] $y R0
  }
}

foreach inst [concat $frame_buffers $message_store] {
  $inst setPlacementStatus FIRM
}

# signal pins: all on the south edge around its centre, where the top's channel runs; the clock in the middle
set centre [expr {$die_width / 2.0}]
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ne "clk"} { lappend pins [$bterm getName] }
}
# the clock pin's centre must lie on an M5 track (48 nm pitch, 12 nm offset), or the router finds no way in
set m5_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_pitch [expr {[lindex [$m5_grid getGridPatternX 0] 2] / 1000.0}]
set m5_origin [expr {[lindex [$m5_grid getGridPatternX 0] 0] / 1000.0}]
set clock_x [expr {$m5_origin + round(($centre - $m5_origin) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.084] -pin_size {0.024 0.168}
set_io_pin_constraint -pin_names $pins \
  -region bottom:[expr {$centre - $pin_span / 2}]-[expr {$centre + $pin_span / 2}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.48
