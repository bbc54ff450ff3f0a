# the final database's nets that share an instance's name take the suffix _net (flow/efe_top/net_names.tcl);
# the routed ECO renames them ahead of its extraction, so that none is left here unless a later step
# made one. The database, DEF and netlist are written again, and the extraction follows the names.
source flow/lib/common.tcl
source flow/$block/setup.tcl
source flow/efe_top/net_names.tcl

read_platform
read_db $out/final.odb
set chip [ord::get_db_block]

set renamed [rename_instance_nets]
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
