# session of run record 32, kept as run: the top's clock tree walked from the clk port on record 31's final
# database and sign-off extraction at one corner (CORNER, SS or FF; OUTPUT the text file), each buffer and
# gate with its location and the late rising arrival at its input and output (printed in ps times 10^12,
# as run). Register groups print -2 where the pin name did not resolve. Run from the project root.
source scripts/check_session.tcl
set corner $::env(CORNER)
read_views $corner
read_liberty build/efe_partition/efe_partition_[dict get {SS slow TT typical FF fast} $corner].lib
read_db build/efe_top/final.odb
read_sdc constraints/efe_top_func.sdc
set_propagated_clock [all_clocks]
read_spef build/signoff/efe_top/parasitics/$corner.spef
report_wns
set out [open $::env(OUTPUT) w]
set block [ord::get_db_block]
proc arr {pin} {
  set p [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$p eq ""} { return -2 }
  set a [get_property $p arrival_max_rise]
  if {$a eq ""} { return -1 }
  return [format %.1f [expr {$a*1e12}]]
}
# walk from the clk port
set queue [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $queue]} {
  set net [lindex $queue 0]; set queue [lrange $queue 1 end]
  set regs 0; set macros 0; set kids {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]; set m [$inst getMaster]
    if {[$m isBlock]} { incr macros; puts $out "block [$inst getName] [arr [$inst getName]/clk]"; continue }
    if {[$m isSequential] && ![string match ICG* [$m getName]]} { incr regs; continue }
    set o ""
    foreach it2 [$inst getITerms] { if {[$it2 isOutputSignal] && [$it2 getNet] ne "NULL"} { set o [$it2 getNet]; set oname [[$it2 getMTerm] getName] } }
    if {$o eq "" || [dict exists $seen [$o getName]]} continue
    dict set seen [$o getName] 1
    lassign [$inst getLocation] x y
    set in [[$it getMTerm] getName]
    puts $out [format "node %s %s at %.0f %.0f in %s out %s net %s parent %s" [$inst getName] [$m getName] [expr {$x/1000.0}] [expr {$y/1000.0}] [arr [$inst getName]/$in] [arr [$inst getName]/$oname] [$o getName] [$net getName]]
    lappend queue $o
  }
  if {$regs} {
    set as {}
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set m [[$it getInst] getMaster]
      if {[$m isSequential] && ![string match ICG* [$m getName]]} { lappend as [arr [[$it getInst] getName]/[[$it getMTerm] getName]] }
    }
    puts $out "regs [$net getName] $regs [tcl::mathfunc::min {*}$as] [tcl::mathfunc::max {*}$as]"
  }
}
close $out
