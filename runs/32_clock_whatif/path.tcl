# trial session of run record 32, kept as run: the setup path into u_axil_slave.rdata_q[18] at SS, or the
# worst hold paths at FF, on a database (DB) read with record 31's finished extraction. Run from the
# project root with BLOCK=efe_top and CORNER slow or fast.
source flow/lib/common.tcl
source flow/$block/setup.tcl
set corner $::env(CORNER)
set corners [dict filter $corners key $corner]
set ::clock_tree_built 1
read_platform
read_db $::env(DB)
set_layer_parasitics
read_mode_sdc func
source flow/$block/clock.tcl
set_propagated_clock [all_clocks]
read_spef $out/final.spef
unset_case_analysis [get_ports bist_mode]
if {$corner eq "slow"} {
  report_checks -path_delay max -to [get_pins {u_axil_slave.rdata_q[18]$_DFFE_PP_/D}] -format full_clock_expanded -digits 1
} else {
  report_checks -path_delay min -group_path_count 6 -format full_clock_expanded -digits 1
}
