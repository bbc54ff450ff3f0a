set design efe_partition
set rtl_files [lsort [glob rtl/*.v]]
set black_boxes {}

# abc maps for the logic's share of the 1000 ps period, less clock to output (80), setup (30),
# uncertainty (30), the 5% derate (50) and placed wire (60); given the whole period it leaves
# the critical paths in RVT
set logic_budget_ps 750

# no clock gates from synthesis: behind the architectural gates they doubled the tree's depth, and
# its balancing took the insertion delay to about 460 ps against the 270 ps share (run record 10)
set clock_gate_min_flops 0

# east frame-buffer macros (lanes 32 to 63) by instance name
set frame_buffer_east_pattern {u_ram_b[012]e}

# power grid pitches in um
# the first pass at 10.8 um dropped 1.5% (VDD) and 1.9% (VSS) against the 0.5% share, most of it along
# the M1 and M2 rails between straps (run record 11); the datapath leaves most of M5 free
set datapath_m5_pitch 5.4
# the straps nearest the two columns' row ends stand 2.2 um inside them, the least that a 5.4 um pitch
# allows for both ends at once (the row ends are 215.0 um apart)
set datapath_m5_offset 5.078
set column_m5_pitch 2.7
set column_m5_width 0.312
# M6 below the deck's 0.64 um width limit (M6.W.2: 59 markers at 0.864 um in run record 22), at twice
# the strap count, so that the M6 metal per micron rises from 16% to 21%
set m6_pitch 2.7
set m6_width 0.576

# placement: spread over the band, one timing reweight at 30% overflow
set place_density 0.50
set place_padding 1
set place_reweight_overflow 30

# scan: four chains, rows of this height walked alternately east and west
set scan_chains 4
set scan_row_height 5.4
set synchronizer_first_stage {*u_reset_sync.stage_0*}

# kept free of cells around every macro; the halo also spaces the stacked macros
set macro_halo 2.16

# floorplan targets held by scripts/check_floorplan.tcl
set utilization_ceiling 55
set pin_span 80.0
set signal_routing_layers {M2 M3 M4 M5}
set supply_pin_layer M6

# static drop estimate: the sign-off power of run record 15, of which each macro drew its own share there
set ir_total_mw 110.9
set ir_macro_mw {fakeram7_64x256 6.9 fakeregfile_128x64 7.5}
