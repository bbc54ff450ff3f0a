# netlist of a placed or routed database, for the shift simulation and flat timing
source flow/lib/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
puts "wrote $::env(NETLIST) from $::env(DATABASE)"
