# bad inputs for the own checks, each a copy of a database with one fault planted
source scripts/check_session.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set kind $::env(KIND)
file mkdir [file dirname $::env(OUTPUT)]

switch $kind {
  slvt {
    # every standard cell in its SLVT flavour
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[cell_kind $master] ne "cell" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      }
    }
    puts "bad database: $swapped cells swapped to SLVT"
  }
  crowd {
    # unplaced buffers until cells, taps and macros fill 75% of the core
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[cell_kind $master] ne "fill"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set master [$db findMaster BUFx24_ASAP7_75t_R]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set count [expr {int(ceil((0.75 * [$core dx] * double([$core dy]) - $used) / $area))}]
    for {set i 0} {$i < $count} {incr i} {
      odb::dbInst_create $block $master crowd_$i
    }
    puts "bad database: $count buffers added"
  }
  clock {
    # forty buffers in front of one register's clock pin
    set master [$db findMaster BUFx2_ASAP7_75t_R]
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} break
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    $pin disconnect
    set location [$inst getLocation]
    for {set i 0} {$i < 40} {incr i} {
      set buffer [odb::dbInst_create $block $master clock_delay_$i]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clock_delay_net_$i]
      [$buffer findITerm Y] connect $net
    }
    $pin connect $net
    puts "bad database: 40 buffers in front of [$inst getName]/CLK"
    set handle [open $::env(OUTPUT).txt w]
    puts $handle "planted [string map {\\ {}} [$inst getName]]/CLK"
    close $handle
  }
  default {
    error "unknown fault $kind"
  }
}
write_db $::env(OUTPUT)
