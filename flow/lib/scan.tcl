# scan flops of the asap7 kit have only QN, so every stage of a chain inverts

proc scan_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# swap each plain flop for its scan twin, scan enable joined, scan input left for stitching
proc scan_replace {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_net scan_en]
  set swapped 0
  set other {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master] && ![string match SDF* $master]} {
        lappend other "[$inst getName] ($master)"
      }
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $other]} {
    puts "scan: [llength $other] registers without a scan twin stay out of the chains: [lrange $other 0 9]"
  }
  return $swapped
}

# clock gates that synthesis added have their test enable tied low; open them with test_mode
proc scan_open_clock_gates {} {
  set block [ord::get_db_block]
  set test [scan_net test_mode]
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && $net eq $test} continue
    if {$net ne "NULL" && ![tied_low $net]} {
      puts "scan: [$inst getName] test enable on [$net getName] left as is"
      continue
    }
    $iterm disconnect
    $iterm connect $test
    incr joined
  }
  remove_unloaded_ties
  puts "scan: $joined clock gates opened by test_mode"
}

proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
  }
}

# chains are cut from one serpentine over the placed flops: the core is split into as many upright strips
# as chains, each walked north in its west half and back south in its east half, so both ends of a chain
# lie near the pins on the south edge
proc scan_stitch {chains row_height avoid_last} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  set count [llength $flops]
  set flops [lsort -real -index 1 $flops]
  set report {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach {part direction} [list [lrange $strip 0 [expr {$half - 1}]] 1 [lrange $strip $half end] -1] {
      set rows {}
      foreach flop $part {
        dict lappend rows [expr {int(floor([lindex $flop 2] / $row_height))}] $flop
      }
      set keys [lsort -integer [dict keys $rows]]
      if {$direction < 0} { set keys [lreverse $keys] }
      set turn 0
      foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {$turn} { set row [lreverse $row] }
        set turn [expr {!$turn}]
        lappend order {*}$row
      }
    }
    set order [lmap flop $order {lindex $flop 0}]

    # a chain must not end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match $avoid_last [[lindex $order $end] getName]]} { incr end -1 }
    if {$end != [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }

    set previous [scan_net "scan_in\[$chain\]"]
    foreach inst $order {
      set iterm [$inst findITerm SI]
      $iterm disconnect
      $iterm connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_drive_output "scan_out\[$chain\]" $previous [lindex $order end]
    lappend report [list $chain [llength $order] [expr {[llength $order] % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  remove_unloaded_ties
  return $report
}

# the port keeps its own net, driven by a buffer from the chain's last flop
proc scan_drive_output {port source last} {
  set block [ord::get_db_block]
  set net [scan_net $port]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  set name "scan_out_buffer_[string map {[ _ ] {}} [string range $port 9 end]]"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  }
  set box [$last getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

proc write_scan_chains {report file} {
  set handle [open $file w]
  puts $handle "chain,length,inverting,first,last"
  foreach row $report {
    puts $handle [join $row ,]
  }
  close $handle
}
