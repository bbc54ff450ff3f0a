source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$block/setup.tcl

read_platform
read_verilog $out/synth.v
link_design $design
set_layer_parasitics
read_mode_sdc func

source flow/$block/floorplan.tcl

# scan flops are larger than plain ones, so they are swapped before placement
scan_replace
scan_open_clock_gates

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/$block/pdn.tcl

report_stage 1_floorplan
save_stage 1_floorplan
