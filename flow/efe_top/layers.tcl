# the kit gives M8 and M9 no resistance, which stops the grid's analysis and its connectivity check
# (PSM-0021); they take M7's sheet resistance (0.401 ohm a square), as sign-off does, per um of their
# own minimum width
set tech [ord::get_db_tech]
foreach name {M8 M9} {
  set_layer_rc -layer $name -resistance [expr {[[$tech findLayer M7] getResistance] / 1000.0 / ([[$tech findLayer $name] getWidth] / 1000.0)}] \
    -capacitance 0.147
}
