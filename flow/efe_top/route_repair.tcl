# route repair on the top's routed ECO database (4_4_eco): the signal nets that the router's last
# markers name lose their wires and are routed again, everything else kept. Run record 36's second hold
# round ended its full route on the kept guides with one marker (M3 spacing between VSS and a signal
# net) after 64 iterations; the finish then starts from this stage's database (4_5_repair).
source flow/lib/common.tcl
source flow/$block/setup.tcl
source flow/$block/route.tcl

read_platform
read_db $out/4_4_eco.odb
set chip [ord::get_db_block]

# the markers of the round's detailed route, as its report gives them
set handle [open $out/4_4_eco_drc.rpt]
set text [read $handle]
close $handle
set names {}
foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
    set net [$chip findNet $name]
    if {$net eq "NULL"} { error "route_repair: the report names a net that the database lacks: $name" }
    if {[$net isSpecial]} continue
    dict set names $name 1
  }
}
set markers [regexp -all {violation type} $text]
puts "route_repair: [dict size $names] signal nets named by $markers markers of the round's route: [dict keys $names]"
if {$markers && ![dict size $names]} { error "route_repair: the markers name no signal net" }

global_route -start_incremental
foreach name [dict keys $names] {
  set net [$chip findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/4_5_congestion.rpt
set_routing_layers -signal [lindex $signal_routing_layers 0]-[lindex $signal_routing_layers end] \
  -clock [lindex $clock_routing_layers 0]-[lindex $clock_routing_layers end]
if {[dict size $names]} {
  detailed_route -output_drc $out/4_5_repair_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set left [drt::detailed_route_num_drvs]
} else {
  close [open $out/4_5_repair_drc.rpt w]
  set left 0
}
save_stage 4_5_repair
puts "route_repair: $left router markers after the repair"
if {$left} { puts "route_repair: markers remain, see $out/4_5_repair_drc.rpt" }
