add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, upright M5 straps, M6 straps that carry the block pins; the top's M7 straps
# cross the M6 straps, so a sparse M6 pitch would leave drop along M6 between crossings
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $datapath_m5_pitch -offset $datapath_m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro columns: dense, wide M5 over the macros' M4 supply rails; the 512-bit buses run beside them, not
# over them. The column grid covers the macro alone, and its halo clears the core's straps, so the halo
# is the keep-out and no wider: at 5.4 um it removed the core strap nearest the row ends, where the
# memory clock's drivers sit, and left them fed from 6 um away on one side
define_pdn_grid -name columns -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid columns -layer M5 -width $column_m5_width -spacing 0.072 -pitch $column_m5_pitch -offset 0.5
add_pdn_connect -grid columns -layers {M2 M5}
add_pdn_connect -grid columns -layers {M4 M5}
add_pdn_connect -grid columns -layers {M5 M6}

pdngen
