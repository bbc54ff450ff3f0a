# the top's clock stage names a trunk buffer and its output net alike (clock_trunk_0_0, and the delay cells
# that insert_buffer numbers, clock_collector_delay5747), and a Verilog reader rejects a cell and a net of
# one name (Yosys: "Cannot add cell ... a signal with the same name"). Each such net takes the suffix
# _net; the database, DEF and netlist are written again, and the extraction follows the new names.
source flow/lib/common.tcl
source flow/$block/setup.tcl

read_platform
read_db $out/final.odb
set chip [ord::get_db_block]

set instances {}
foreach inst [$chip getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$chip getNets] {
  set name [$net getName]
  if {[dict exists $instances $name]} {
    if {[$chip findNet ${name}_net] ne "NULL"} {
      error "names: ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "names: $renamed nets renamed that shared a name with an instance"

write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach inst [$chip getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $out/final.v

# extraction after the database is out, since it drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow typical fast} {
  file copy -force $out/final.spef $out/final.$corner.spef
}
puts "names: final.odb, final.def, final.v and final.spef written"
