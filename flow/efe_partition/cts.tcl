# tree: SLVT buffers, which the 270 ps share of insertion delay needs. Leaf clusters of up to 20 sinks
# within 40 um on BUFx8 to BUFx16f halved the registers' spread in a trial on run record 15's placement
# (36 ps against 66 at SS on placement's wire), at the same mean (294 ps against 291)
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_tree_args {-sink_clustering_size 20 -sink_clustering_max_diameter 40}

# the architectural gates drive whole subtrees; the wrapper's ICGx1 took 100 ps at 186 ps of slew
set gate_masters {ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_SL}

# the sram clock pins hang on the memory gate alone, away from the registers' subtrees, and are
# brought to this lead over the registers' mean; the lead counts in the spread over every sink, so it
# is kept small and the hold repair pays for the rest
set sram_clock_lead_ps 25
set sram_clock_tolerance_ps 15
set sram_delay_buffer BUFx4_ASAP7_75t_L

# repair after the tree
set hold_margin_ps 10
set setup_margin_ps 5

proc build_clock_tree {} {
  global clock_buffers clock_root_buffer gate_masters clock_tree_args
  lassign $gate_masters weak strong
  set strong_master [[ord::get_db] findMaster $strong]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $weak} {
      $inst swapMaster $strong_master
    }
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none {*}$clock_tree_args
}

# macro clock pins: about 50 ps ahead of the registers' mean at the slow corner. A late pin moves to a new
# buffer fed one level up its branch, an early one gets a delay buffer in front of it.
proc balance_macro_clocks {} {
  global sram_clock_lead_ps sram_clock_tolerance_ps sram_delay_buffer clock_root_buffer
  set block [ord::get_db_block]
  for {set round 0} {$round < 4} {incr round} {
    lassign [clock_sink_latencies] registers macros
    set sum 0.0
    foreach row $registers {
      set sum [expr {$sum + [dict get [lindex $row 1] clk slow]}]
    }
    set target [expr {$sum / [llength $registers] * 1e12 - $sram_clock_lead_ps}]
    set moved 0
    foreach row $macros {
      lassign $row name times
      set latency [expr {[dict get $times clk slow] * 1e12}]
      set iterm [$block findITerm $name]
      if {$latency > $target + $sram_clock_tolerance_ps} {
        if {[tap_clock_upstream $iterm $clock_root_buffer "macro_clock_tap_${round}_[expr {$moved + 1}]"]} {
          incr moved
          puts [format "clock: %s at %.1f ps, %.1f over the target, moved one level up" $name $latency [expr {$latency - $target}]]
        } else {
          puts [format "clock: %s at %.1f ps, %.1f over the target, already on its gate's net" $name $latency [expr {$latency - $target}]]
        }
      } elseif {$latency < $target - $sram_clock_tolerance_ps} {
        set index [incr moved]
        set pins [lmap pin [macro_pins_on $iterm] {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
        insert_buffer -load_pins $pins -buffer_cell $sram_delay_buffer \
          -buffer_name macro_clock_delay_${round}_$index -net_name macro_clock_delay_net_${round}_$index
        puts [format "clock: %s at %.1f ps, %.1f under the target, delayed" $name $latency [expr {$target - $latency}]]
      }
    }
    if {!$moved} break
    detailed_placement
    estimate_parasitics -placement
  }
}

# a new buffer, fed from the net above the pin's driver and placed halfway to the pin, takes the pin over
proc tap_clock_upstream {iterm master_name name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  if {$driver eq ""} { return 0 }
  set source_inst [$driver getInst]
  # only through buffers: a gate or the root stays where it is
  if {![string match BUF* [[$source_inst getMaster] getName]]} { return 0 }
  set input [$source_inst findITerm A]
  if {[$input getNet] eq "NULL"} { return 0 }
  set upper [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set tapped [odb::dbNet_create $block ${name}_net]
  $tapped setSigType CLOCK
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $tapped
  foreach pin [macro_pins_on $iterm] {
    $pin disconnect
    $pin connect $tapped
  }
  lassign [$source_inst getLocation] x0 y0
  set box [[$iterm getInst] getBBox]
  set x [expr {($x0 + [$box xMin]) / 2}]
  set y [expr {($y0 + [$box yMin]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# a register file's read and write clocks share one net and move together
proc macro_pins_on {iterm} {
  set net [$iterm getNet]
  return [lmap pin [[$iterm getInst] getITerms] {expr {[$pin getNet] eq $net ? $pin : [continue]}}]
}
