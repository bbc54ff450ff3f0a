Top: laid out again from its tree stage with the AXI4-Lite write-data gate split
===============================================================================

Record 36's sign-off of the top failed on the clock slew at
``u_axil_slave.write_data[7]`` (197.3 ps at TT against 60 ps) and on one
M3 spacing marker between VSS and a signal net, and left the flat clock
insertion at 729 ps at SS. This record lays the top out again from its tree
stage on the RTL of 188414f, with the flow of 1b174b3, on the partition
views of record 27.

Changes since record 36
-----------------------

- 1fd7340, eeb3258: the routed ECO's clock step splits a clock leaf whose
  registers stand over 50 um from their centroid, with a copy of the leaf
  buffer for each group apart; the hold fix removes a supply via stack (M2
  rail to M7 strap) that the last detailed route leaves a marker beside,
  where its rail keeps another stack.
- 1b174b3: the tree stage splits a synthesized clock gate whose registers'
  extent a few registers apart pull away from the rest. Record 36's
  ``_30897_`` (the AXI4-Lite slave's write data) drove 28 registers near
  y = 198 um and five at y = 20 to 79 um on the placed database; the
  builder put it at the middle of that extent (y = 110 um) on the
  AXI4-Lite gate's south branch, and its registers stood at 673 to 710 ps
  at SS after a clock path from y = 218 um down to 57 um and back up.

The partition's sign-off
------------------------

``signoff run signoff/efe_partition.toml -j 6 --record`` on record 27's
layout, in this build folder (record 36's run was on a machine since
replaced): SIGNOFF OPEN, 27 passed, open only on the frame-rate goal; the
22 figures that it wrote to ``runs/signoff.csv`` are those of record 36.

The tree stage
--------------

``make top-route TOP_THREADS=8 -o build/efe_top/2_place.odb`` from record
36's placed database (the floorplan and placement reproduced record 36's,
as the last build on this machine showed):

.. code-block:: text

   clock: gate _30897_ split, a copy clock_gate_split_1 at (303.5, 38.5) um for 5 of its 33 registers
   clock: 1 copies of synthesized clock gates for registers apart
   clock: 75 register groups of the collector from 329.3 to 379.7 ps at SS on the placement's estimate
   clock: balanced, 75 register groups of the collector from 370.5 to 387.3 ps, 55 delay cells in 3 rounds
   clock clk slow registers: 5961 pins, latency 606.3 to 635.6 ps, mean 617.6, spread 29.2
   stage 3_cts: wns -96.7 ps, tns -497.6 ps, hold 8.6 ps, cells 28471
   stage 4_1_grt: wns -24.9 ps, tns -29.3 ps, hold 10.0 ps, cells 29019
   stage 4_1_grt_setup_slow: wns -21.7 ps, tns -61.4 ps, hold -176.8 ps, cells 29109
   stage 4_1_grt_shift_fast: wns 687.8 ps, tns 0.0 ps, hold 10.1 ps, cells 29396
   global route: overflow 0
   stage 4_2_route: wns 194.6 ps, tns 0.0 ps, hold -253.8 ps, cells 29396 (0 router markers, 44 minutes)

Record 36's tree stage had read the collector's groups from 329.1 to
407.3 ps before balancing and used 133 delay cells. The builder moved
``_30897_`` to (317.2, 198.4) um, beside its 28 registers, and its copy to
(303.6, 49.4) um; both still hang on the AXI4-Lite gate's south branch (the
builder clusters the gate's sinks where they stood before it moved them). A
session on the tree stage's database at SS on the placement's estimate
(a session outside the flow, not kept) read the registers under each of the
gate's four branches within 21.4 ps of each other, ``_30897_``'s 28
registers 7.7 ps ahead of their branch's mean; the branches' means lay 166
ps apart, which the routed ECO's balance step evens.

The routed ECO
--------------

.. code-block:: text

   eco_hold: clock leaf clkbuf_4_6__f_net78_regs split, a copy clock_leaf_split_1 at (379.8, 202.2) um for 1 of its registers
   eco_hold: clock repeater clock_gate_repeat_1 at (340.3, 135.3) um for 2 loads of u_clock_gen.u_axil_gate.u_icg over 100 um from it
   eco_hold: clock, 2 cells moved, 0 router markers, worst register clock slew 50.0 ps at TT (gen_partition[4].u_partition/clk)
   eco_balance: start at SS setup -21.4 ps
   eco_balance: before, AXI4-Lite registers at 678.0 ps (624.9 to 779.2), the collector's at 619.3
   eco_balance: AXI4-Lite branch clock_gate_repeat_1/A, 72 registers at 762.3 ps, 0.0 ahead of the latest
   eco_balance: AXI4-Lite branch clkbuf_regs_2_axil_clk/A, 122 registers at 629.2 ps, 133.1 ahead of the latest
   eco_balance: AXI4-Lite branch clkbuf_0_net78/A, 32 registers at 673.9 ps, 88.4 ahead of the latest
   eco_balance: the gate's feed ... moved behind clock_axil_tap on clock_collector_delay8085_net, registers expected at 625.3 ps against the collector's 619.3
   eco_balance: skew, 7 endpoints missed setup at SS, 6 clock pins delayed   (_30873_/ENA at -16.5 ps: no room)
   eco_balance: extracted, AXI4-Lite registers at 624.4 ps (566.0 to 644.2), the collector's at 637.3
   eco_balance: balance, 23 cells added, 0 router markers, setup -20.5 ps at SS
   eco_hold: hold_func, 37 endpoints, 57 buffers, hold 5.1 ps after them
   eco_hold: hold_func_slow, 27 endpoints, 35 buffers, hold 5.1 ps after them
   eco_hold: hold_shift, 1 endpoints, 1 buffers, hold 9.4 ps after them
   eco_hold: hold_shift_slow, 0 endpoints, 0 buffers, hold 12.0 ps after them
   eco_hold: 57 buffers on 37 endpoints, 0 short of their count for setup; setup -14.9 ps at SS
   eco_hold: end at SS setup -13.2 ps, hold 20.7 ps, 57 buffers, 0 router markers, 0 supply via stacks removed beside them
   eco_hold: check_func on 4_3_eco at FF, setup 125.5 ps, hold -2.7 ps
   eco_hold: check_shift on 4_3_eco at FF, setup 671.3 ps, hold 9.6 ps

The AXI4-Lite registers now span 78 ps on the balance step's extraction
(566.0 to 644.2 ps at SS), against 155 ps in record 36 (554.7 to 709.5 ps),
and their latest stands 7 ps after the collector's mean instead of 78 ps.
The clock step's one leaf split (one register of the AXI4-Lite register
tree, given a copy of its leaf at (379.8, 202.2) um) left the worst register
clock slew at 50.0 ps at TT on its extraction, a partition's clock pin
(record 36's step read 141.1 ps at ``write_data[7]``). The full route on the
kept guides ended with no marker, so the hold fix removed no supply via
stack. The extraction before the balance read setup at SS 29.9 ps worse than
record 36's (-21.4 against +8.5 ps): the useful-skew step delayed six of the
error log's release registers and could not delay the synthesized gate
``_30873_``, whose launched paths keep only 12.6 ps, and the first round
ended at -13.2 ps at SS.

The routed ECO, second round, and the finish
--------------------------------------------

.. code-block:: text

   eco_hold: hold_func, 16 endpoints, 16 buffers, hold 5.0 ps after them
   eco_hold: hold_func_slow, 0 endpoints;  hold_shift, 0 endpoints;  hold_shift_slow, 0 endpoints
   eco_hold: end at SS setup -15.3 ps, hold 19.1 ps, 16 buffers, 0 router markers, 0 supply via stacks removed beside them
   eco_hold: check_func on 4_4_eco at FF, setup 126.2 ps, hold 5.0 ps
   eco_hold: check_shift on 4_4_eco at FF, setup 671.6 ps, hold 9.1 ps
   stage final: cells 29494, area 4841.1 um2, utilization 73.9%
   eco: round 0 swapped 6 cells to SLVT, setup -15.3 ps, hold 19.1 ps   (threshold swap at SS)
   eco: round 1 found no cell left to swap
   eco_hold: check_func on final at FF, setup 126.2 ps, hold 5.0 ps
   eco_hold: check_shift on final at FF, setup 671.6 ps, hold 9.1 ps

Both rounds' full routes on the kept guides ended with no marker. Hold at
FF now stands at +5.0 ps in func and +9.1 ps in shift on the second round's
extraction (record 36: +3.2 and +9.3 ps). Setup at SS ends at -15.3 ps on
the flow's extraction, where record 36 ended at +18.6 ps: the balance step's
extraction already read -21.4 ps before any change, the useful-skew step
found no room at ``_30873_``'s enable (its registers' launched paths keep
12.6 ps), and the threshold swap found nothing more to swap. The path was
not read further in this record.

What was run and what was not
-----------------------------

The top ran from its placed database through make at eight threads:
``make top-route`` and then ``make top-final``, both with ``-o
build/efe_top/2_place.odb``, to the merged GDS (05:42). The partition's recorded sign-off ran in this build folder; the top's
sign-off, the own checks (clock insertion, idle power, IR drop at 1.25 x
peak, BIST on the final netlists and the rest) and the layout picture did
not run on this layout, so record 36's figures and picture stand in the
README. CI passed 11 of 11 on a clean clone of 1b174b3 in 28.6 minutes at
a lowered priority beside the routed ECO.

Open after this record: the sign-off of this layout, which is to show
whether record 36's clock slew and routing marker are cleared; the setup
miss of -15.3 ps at SS that this layout brings; the flat clock insertion and
skew on its final databases (the balance step's extraction puts the
AXI4-Lite registers at 566.0 to 644.2 ps at SS, the collector's mean at
637.3 ps); idle power, IR drop at 1.25 x peak and BIST on its final
netlists.
