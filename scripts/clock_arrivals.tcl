# clock arrival at every register and SRAM clock pin, early and late, and the registers that reach
# each SRAM's inputs; one line each for clock_insertion.py
proc write_clock_arrivals {file} {
  set handle [open $file w]
  set srams {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set kind register
    if {[string match fake* $master]} {
      set kind sram
      lappend srams $pin
    } elseif {$master eq "efe_partition"} {
      set kind block
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      set early none
      set late none
    }
    puts $handle "sink [get_full_name $pin] $kind $early $late"
  }

  # launching registers: every register whose output reaches an SRAM input in this mode
  foreach clock_pin $srams {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction==input"] {
      if {![get_property $pin is_register_clock]} { lappend inputs $pin }
    }
    foreach start [get_fanin -to $inputs -flat -startpoints_only -trace_arcs enabled] {
      if {[get_property $start is_register_clock]} {
        puts $handle "driver [get_full_name $clock_pin] [get_full_name $start]"
      }
    }
  }
  close $handle
}
