# each flow check of global placement must stop on a bad input: a constraint naming a missing port,
# a flop fed by an undriven net, a macro moved off the core, a cell cut from its supply
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/$block/setup.tcl

load_stage 2_1_global func
estimate_parasitics -placement
set missed {}

proc expect_failure {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "caught $name: [lindex [split $message \n] 0]"
  } else {
    lappend ::missed $name
    puts "MISSED $name"
  }
}

set bad_sdc $out/unmatched.sdc
set handle [open $bad_sdc w]
puts $handle "set_input_delay -clock clk 100 \[get_ports no_such_port\]"
close $handle
expect_failure "constraint that matches nothing" {read_mode_sdc func $bad_sdc}

set flops [lmap inst [[ord::get_db_block] getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set data [[lindex $flops 0] findITerm D]
$data disconnect
$data connect [odb::dbNet_create [ord::get_db_block] undriven_data]
expect_failure "unconstrained endpoint" {check_constrained}

set macro [lindex [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
$macro setPlacementStatus PLACED
$macro setLocation -5000 0
$macro setPlacementStatus FIRM
expect_failure "illegal macro" {check_macros}

[[lindex $flops 1] findITerm VDD] disconnect
expect_failure "unconnected supply" {check_supplies -floorplanning}

if {[llength $missed]} {
  puts "flow checks: FAIL, not caught: [join $missed {, }]"
  exit 1
}
puts "flow checks: every bad input stopped the flow"
