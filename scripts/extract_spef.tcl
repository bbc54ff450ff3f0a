# parasitics of a routed database where no signoff run has left them; the kit has one rule set
source scripts/check_session.tcl
read_views $::env(CORNER)
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
puts "wrote $::env(OUTPUT)"
