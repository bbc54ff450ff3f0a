set design efe_top
set rtl_files [lsort [glob rtl/*.v]]

# abc maps for the logic's share of the 1000 ps period, less clock to output (80), setup (30),
# uncertainty (30), the 5% derate (50) and placed wire (60); given the whole period it leaves
# the critical paths in RVT
set logic_budget_ps 750

# the partition is hardened on its own and placed as a macro
set black_boxes {efe_partition}
set block_views [dict create efe_partition [dict create lef build/efe_partition/efe_partition.lef \
  slow build/efe_partition/efe_partition_slow.lib typical build/efe_partition/efe_partition_typical.lib \
  fast build/efe_partition/efe_partition_fast.lib]]

# enable groups smaller than this stay as feedback muxes
set clock_gate_min_flops 8

# thread count from make, fixed, since a run repeats exactly only at one count
if {[info commands set_thread_count] ne ""} {
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
}

# floorplan: partitions in two rows, each in a cell of its outline plus the channel, with the collector
# in a band between the rows; the band and its two half channels span one bump pair. The column
# arrangement puts the collector between two cells of each row instead.
set arrangement [expr {[info exists ::env(TOP_ARRANGEMENT)] ? $::env(TOP_ARRANGEMENT) : "band"}]
set channel 12.0
set collector_width 88.0
set collector_slot 2
set core_margin 1.08
set macro_halo 1.08

# top pins on the south edge, on the vertical signal layers; in the band arrangement within this
# reach of a vertical channel's centre
set pin_layers {M3 M5}
set pin_spacing 0.48
set pin_reach 40.0

# power grid: M7 pairs every 10 um, VDD on every partition's centre line, and every 2.5 um over the
# partitions; M8 pairs every 5 um, so that every 16 um bump pad lands on three straps of its net, at the
# width that leaves the deck's 1 um spacing between them; the pads come from scripts/bumps.tcl, and their
# strips reach 15 um on towards the next pad of the column, 4 um short of it
set m7_width 0.544
set m7_pitch 10.0
set partition_m7_pitch 2.5
set m8_width 1.5
set m8_pitch 5.0
set pad_extension 15.0
# M9 straps between the pad columns, a pair every 5 um, 1 um clear of the pads
set m9_width 1.5
set m9_pitch 5.0
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_clearance 1.0

# static drop at the typical corner: the routed partition drew 110.9 mW over the peak run's window in
# sign-off's power check (run record 15), macros included, and the top's own cells 5.7 mW of the top's
# 671.3 mW (run records 15 and 16)
set partition_power_mw 110.9
set top_power_mw 5.7
set ir_activity 0.2

# placement: the top's own logic in the collector column, spread thin
set place_density 0.45
set place_padding 1
set place_reweight_overflow 30
# the timing-driven step's buffers are not kept. They were placed at 29% overflow, on wires that later
# shrank, and left a buffer in most stages of the error log's stamp compares and select trees of up to seven
# (2,286 buffers, -367 ps at placement in run record 23); repair_design rebuffers on the placed cells
set place_keep_resize_below_overflow 0

# scan: the top's flops end the four chains, behind the last partition
set scan_chains 4
set scan_row_height 5.4
set synchronizer_first_stage {*u_reset_sync.stage_0*}
# each chain ends on a flop that the shortest reset defines: two AXI4-Lite cycles, four core cycles
set scan_reset_cycles 4

# signals on M2 to M7; M8 and M9 carry the grid alone
set signal_routing_layers {M2 M3 M4 M5 M6 M7}
set supply_pin_layer M9

# repair after the tree. Hold keeps 10 ps: the top's scan inputs, whose paths carry no logic, took
# 4,337 endpoints and 8,434 hold cells in the tree stage at 20 ps, against 2,285 and 5,614 at 10 ps (run
# record 20). The partitions' inputs keep 10 ps more after the global route (flow/efe_top/route.tcl).
# Setup keeps 15 ps: the routed top lost 32 ps against the last global route's session at the enable of
# the clock gate behind m_axis_tready (run record 26)
set setup_margin_ps 15
set hold_margin_ps 10

# a tie cell for every load, this far from it
set tie_separation 2.0

# floorplan queries; the top's chains run through the partitions, so its stitch replaces the library's
source flow/efe_top/plan.tcl
source flow/efe_top/scan.tcl
