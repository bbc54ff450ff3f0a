Top: laid out again on the synchronizer's mend, with a second round of hold repair
==================================================================================

Record 35 laid the top out on the RTL of 361b481 and signed it off:
SIGNOFF FAIL on the reset synchronizer's crossing (mended in the RTL by
188414f) and on three paths, with the flat clock insertion at 725 ps at SS.
This record lays the top out from synthesis on the RTL of 188414f, with the
flow of 19c4851 (the routed ECO's balance step of 597ba0b and a second round
of hold repair), signs it off once, and runs the project's own checks on the
final databases of records 27 (partition) and 36 (top). The partition is
record 27's, unchanged; its sign-off ran again in this build folder, so that
the top's run counts the partitions' power and drop.

Changes since record 35
-----------------------

- e202004 (made after record 35, not laid out there): the routed ECO's
  balance step took the tap along the collector's delay cells whose
  registers stand nearest the collector's mean, early or late.
- 597ba0b, "useful skew" (``flow/efe_top/eco_balance.tcl``,
  step 4): a collector register or clock gate that misses setup at SS on
  the ECO's extraction gets ``BUFx2_ASAP7_75t_SL`` cells ahead of its
  clock pin, up to +10 ps of slack, while the paths that it launches keep
  25 ps. It answers record 35's -29.6 ps from ``m_axis_tready`` into the
  error log. A trial on record 35's finished database put 14 cells ahead of
  seven clock pins; a fresh session on the trial's database read those
  endpoints at -3.4 to +6.3 ps (was -34.0 to -9.3 ps), the new nets
  unrouted.
- db0c572, the bench: ``rst_n`` starts high and falls at 0.001 ns, when
  the test powers on (below, "The partition's sign-off").
- 19c4851: a second round of the routed ECO's hold steps and fix (below).
- Tried and reverted during this record: a level-by-level balance of the
  AXI4-Lite gate's tree (0f4c380, reverted in ab02d49) and a route repair
  stage (4f56c7c, reverted in d00f2f1), both below.

The partition's sign-off
------------------------

``signoff run signoff/efe_partition.toml -j 6 --record`` on record 27's
layout, in this build folder, first with the bench of 188414f:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1629 s
           fail synth/test=workload: fails from seed3: BENCH FAIL s_axil_phase first rose at 4.500 ns, at edge 0
           with rst_n high, before edge 5 (three after the core leaves reset) (11 errors) ... (all 24 runs)
   SIGNOFF FAIL efe_partition (not signed off): 26 passed; failed: gatesim; open: goals

Sign-off's gate-level runs start from all ones and from three random
starts. The bench drove ``rst_n`` low from time 0, which gives the
event-driven clear of the synchronizer's stage registers no falling edge:
from a random start they kept their value until the first ``axil_clk``
edge, the ports' copy of the reset reached ``phase_q`` one edge later, and
the bench's phase check read ``s_axil_phase`` high at the fourth edge with
``rst_n`` low. Silicon holds those registers cleared while ``rst_n`` is
low. Verilator runs of the RTL with ``--x-initial unique`` showed the same
miss at ``+verilator+seed+3`` in ``test=core_reset`` (seeds 1, 2, 4 and 5
passed). With db0c572 all ten tests pass from all ones and from seeds 1 to
3, and the partition's run again:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   SIGNOFF OPEN efe_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
            levels, faults, record

with setup +18.7 ps at SS, hold +2.6 ps at FF and 106.48 mW, as in record
27; ``--record`` wrote its figures to ``runs/signoff.csv``.

Synthesis to global route
-------------------------

``make top-final TOP_THREADS=8`` from an empty top folder, 09:59 to
12:45 (the last stages are below):

.. code-block:: text

   synthesis: 19,709 cells, 3,162.3 um2 (as record 34's)
   stage 1_floorplan: wns 291.8 ps, tns 0.0 ps, hold -18.5 ps, cells 19897, utilization 73.7%
   stage 2_place: wns -142.7 ps, tns -912.1 ps, hold -15.4 ps, cells 23621
   clock: 75 register groups of the collector from 329.1 to 407.3 ps at SS on the placement's estimate
   clock: balanced, 75 register groups of the collector from 394.9 to 412.0 ps, 133 delay cells in 3 rounds
   clock clk slow registers: 5961 pins, latency 597.3 to 626.2 ps, mean 611.2, spread 28.9
   stage 3_cts: wns -95.4 ps, tns -469.1 ps, hold 8.5 ps, cells 29007
   stage 4_1_grt: wns 1.9 ps, tns 0.0 ps, hold 10.0 ps, cells 29681
   stage 4_1_grt_setup_slow: wns -19.2 ps, tns -23.7 ps (bist_done, an output of the band)
   stage 4_1_grt_shift_fast: wns 685.9 ps, tns 0.0 ps, hold 10.0 ps, cells 30110
   global route: overflow 0
   stage 4_2_route: wns 204.2 ps, tns 0.0 ps, hold -221.1 ps, cells 30110 (0 router markers)

The tree stage came out as record 35's (spread 28.9 ps against 32.9 ps).
The global route's ``setup_slow`` step ended at -19.2 ps at SS on the
output ``bist_done`` (record 35: +6.1 ps); the routed ECO's extraction
below read +8.5 ps at SS before any change, with no endpoint of the core
clock under zero, so the useful-skew step had nothing to do on this
layout.

The routed ECO, first round
---------------------------

The ECO of the flow at 597ba0b (e202004's tap rule and the useful-skew
step), run by make on the routed database:

.. code-block:: text

   eco_hold: clock, 7 cells moved, 0 router markers, worst register clock slew 141.1 ps at TT
   eco_balance: start at SS setup 8.5 ps
   eco_balance: before, AXI4-Lite registers at 649.7 ps (594.5 to 820.4), the collector's at 614.1
   eco_balance: AXI4-Lite branch clock_gate_repeat_1/A, 72 registers at 745.0 ps, 0.0 ahead of the latest
   eco_balance: AXI4-Lite branch clkbuf_regs_2_axil_clk/A, 122 registers at 597.3 ps, 147.7 ahead of the latest   (7 cells)
   eco_balance: AXI4-Lite branch clkbuf_0_net78/A, 32 registers at 634.5 ps, 110.6 ahead of the latest            (5 cells)
   eco_balance: feed on clock_collector_delay8180_net would put the gate's registers at 736.6 ps
   eco_balance: feed on clock_collector_delay8179_net would put the gate's registers at 635.0 ps
   eco_balance: feed on core_clk would put the gate's registers at 461.0 ps
   eco_balance: skew, 0 endpoints missed setup at SS, 0 clock pins delayed
   eco_balance: extracted, AXI4-Lite registers at 634.1 ps (554.7 to 709.5), the collector's at 631.1
   eco_balance: balance, 13 cells added, 0 router markers, setup 11.8 ps at SS
   eco_hold: hold_func, 52 endpoints, 65 buffers, hold 5.0 ps after them
   eco_hold: hold_func_slow, 10 endpoints, 13 buffers, hold 18.2 ps after them
   eco_hold: hold_shift, 0 endpoints;  hold_shift_slow, 0 endpoints
   eco_hold: 65 buffers on 52 endpoints, 0 short of their count for setup; setup 8.6 ps at SS
   eco_hold: end at SS setup 9.3 ps, hold 25.4 ps, 65 buffers, 0 router markers
   eco_hold: check_func on 4_3_eco at FF, setup 152.5 ps, hold -10.8 ps

The gate's mean now stands on the collector's (634.1 against 631.1 ps; 86.5
ps after it in record 35), and the hold steps needed 78 buffers (346 in
record 35). Inside the south branch (``clock_gate_repeat_1``), though, the
ungated registers at the pins (``bvalid_q``, ``awready_q``, ``phase_q``
and the rest) stand at 554.7 ps and the 30 or so ``write_data`` registers
behind the synthesized gate ``_30897_`` at 672.9 to 709.5 ps: that gate's
tree runs from y = 124 um down to 57, up to 109 and 144 and down to 65 um,
its leaf moved by the clock step to its registers' centroid. The step
balances only the gate's branches, so the flat insertion stands near 710 ps,
and the hold repair's estimate fell short on the scan hop into the latest of
those registers:

.. code-block:: text

   u_axil_slave.write_data[28]/QN -> 4 x BUFx2_ASAP7_75t_R -> u_axil_slave.write_data[7]/SI
   launch clock 416.5 ps, capture clock 550.1 ps (at FF), hold -10.8 ps
   four more endpoints into AXI4-Lite registers at -2.5 to -1.9 ps

The finish (fill, extraction, threshold swap of 7 cells, names) read setup
+18.5 ps at SS and the same -10.8 ps of hold at FF on the final database.

A level-by-level balance of the gate's tree, tried and withdrawn
----------------------------------------------------------------

0f4c380 made the balance step even every level of the gate's tree from the
leaves up, then move the feed to the latest tap that puts the registers at
or ahead of the collector's mean and close the rest with delay cells on the
feed. It ran from the balance step on this record's clock-step database in
a build folder of its own (``runs/36_balance_trial/run.sh``, at 0f4c380):

.. code-block:: text

   eco_balance: AXI4-Lite subtree clkbuf_regs_1_clk/A, 11 registers at 666.5 ps, 109.2 ahead of the latest beside it
   ... five subtrees, 25 cells
   eco_balance: AXI4-Lite registers balanced from 749.3 to 814.1 ps before the feed moves
   eco_balance: the gate's feed ... moved behind clock_axil_tap on core_clk, registers expected at 495.1 ps
   clock: clock_axil_feed 8 delay cells added, 0 removed, 2.4 ps left
   eco_balance: after, AXI4-Lite registers at 608.9 ps (589.9 to 654.7), the collector's at 613.0
   eco_balance: extracted, AXI4-Lite registers at 752.8 ps (745.0 to 807.9), the collector's at 620.7

Unrouted, the step read the registers on the collector's mean; routed and
extracted, they stood 132 ps after it. The tap on ``core_clk`` stands where
the collector's chain of delay cells starts, and the tap buffer's new net
runs from there to the feed's first repeater: the measure counted it at the
25 ps allowance for the tap, and its wire added some 130 ps once routed.
The trial was stopped after that step and the change reverted (ab02d49).

The routed ECO, second round
----------------------------

19c4851 adds a second round of the four hold steps and the fix on the first
round's database and extraction (``ECO_ROUND=2``, ``4_4_eco``); make ran it
with the first round's files kept (``make top-final -o
build/efe_top/4_3_eco.odb``, since the change leaves the first round's steps
as they were):

.. code-block:: text

   eco_hold: hold_func func at fast, start setup 152.5 ps, hold -10.8 ps
   eco_hold: hold_func, 20 endpoints, 21 buffers, hold 5.3 ps after them
   eco_hold: hold_shift, 1 endpoints, 1 buffers, hold 9.3 ps after them
   eco_hold: hold_func_slow, 0 endpoints;  hold_shift_slow, 0 endpoints
   eco_hold: 22 buffers on 21 endpoints, 0 short of their count for setup; setup 9.3 ps at SS
   eco_hold: end at SS setup 0.0 ps, hold 26.2 ps, 22 buffers, 1 router markers
   eco_hold: check_func on 4_4_eco at FF, setup 153.9 ps, hold 3.2 ps
   eco_hold: check_shift on 4_4_eco at FF, setup 653.1 ps, hold 9.3 ps
   stage final: cells 30211, area 4893.5 um2, utilization 73.9%
   eco: round 0 swapped 7 cells to SLVT, setup 18.6 ps, hold 26.2 ps   (threshold swap at SS)
   eco_hold: check_func on final at FF, setup 153.9 ps, hold 3.2 ps
   eco_hold: check_shift on final at FF, setup 653.1 ps, hold 9.3 ps

The full route on the kept guides ended after its 64 iterations with one
marker: M3 spacing between VSS and ``net7348`` at (384.9, 241.9) um
(``4_4_eco_drc.rpt``). A stage that routed the nets of the last markers
again with every other wire kept (4f56c7c) read 36 and then 35 markers in
its first iterations, each about five minutes over the whole top, and was
stopped after 12 minutes and reverted (d00f2f1). The finished layout is the
second round's, with that marker.

Sign-off
--------

``signoff run signoff/efe_top.toml -j 12 --record`` ran on this top's
finished database (the second round's, with its one marker) from 13:42,
beside the own checks below and a CI run:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 82 s
   PASS  bench        16 of 16;  coverage 3 of 3;  gatesim 24 of 24;  equiv 6 of 6;  rtl 6 of 6
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   FAIL  clocks       18 of 21 items passed, 1000 s
           fail slew/func/TT: 197.27 ps (at most 60), u_axil_slave.write_data[7]$_DFFE_PP_/CLK; 1 of 6187 pins over
           (the same in shift and bist)
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  routing      5 of 6 items passed, 3587 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net7348 at 384.921 241.896 um
   PASS  drc          3 of 3 items passed, 5359 s (900 of the die's 4500 windows)
   OPEN  levels       0 of 1 items passed (the partition's run says OPEN)
   OPEN  goals        2 of 3 items passed (bench_frame_cycles 788.47, at most 768)
   figures: ... cell_area_um2=4893.5 wire_length_um=5.1159e+05 power_mw=644.87 period_ns=1 setup_slack_ns=0.020974
            hold_slack_ns=0.003249 timed_endpoints=38496 ...
   SIGNOFF FAIL efe_top (not signed off): 25 passed; failed: routing, clocks; open: levels, goals;
            not applicable: frozen, antenna, rebuilt, faults, record

The structure, design, placement, grid, parasitics, corners, macros,
constraints, exceptions and SDC checks passed as well. The run counted the
partitions' power and drop from the partition's run in this build folder:
644.9 mW at TT and a drop of 1.24% on VDD and 1.35% on VSS against 1.4%
(record 35's run, without them, read 5.98 mW and 0.38% and 0.64%). Port
skew: ``clk`` 21.9 ps at SS against 50 ps, ``axil_clk`` 93.6 ps at SS
against 100 ps, its latest register ``write_data[7]`` (47.6 ps in record
35). ``--record`` wrote the figures to ``runs/signoff.csv``.

Timing, read in sign-off's reports: setup +21.0 ps at SS and hold +3.2 ps
at FF in ``func`` and ``bist``, setup +495.9 ps at SS and hold +3.2 ps at
FF in ``shift``. Record 35's three misses are gone: the stream's ready path
into the error log meets (the ECO's extraction read no setup miss at SS
before any change, so the useful-skew step changed nothing), the
synchronizer's branch to ``m_axis_tvalid`` starts from the AXI4-Lite gate
now on the collector's mean, and the second hold round mended the scan hops
into the AXI4-Lite registers.

Causes of the two failed checks:

- ``clocks``, slew: ``u_axil_slave.write_data[7]`` stands at (308, 199) um,
  one of the six registers of the leaf ``clkbuf_2_0__f__17490_`` behind the
  synthesized gate ``_30897_``; the others stand from y = 20 to 65 um. The
  routed ECO's clock step moves a leaf that stands over 40 um from the
  centroid of its registers to that centroid (here 88 um, to (303, 65) um),
  which left this register 134 um from its leaf. The step's own log read
  141.1 ps of slew there at TT and reported it as the worst register clock
  slew, without acting on it.
- ``routing``: the second hold round's full route left one marker (above);
  sign-off's routing check reads the same M3 spacing between VSS and
  ``net7348``.

Own checks
----------

``make -k own-checks`` on the final databases and netlists of records 27
and 36, with sign-off's parasitics of this run, from 13:52:

.. code-block:: text

   scan_shift: PASS, both levels
   four_state: PASS, efe_top RTL ... 407 cycles after reset, no unknown control output (divider from 0; 408 from 1)
   four_state: PASS, netlists build/efe_partition/final.v and build/efe_top/final.v ...
   efe_top: 6187 clock pins (0 SRAM), insertion 729 ps at SS (u_axil_slave.write_data[7]$_DFFE_PP_/CLK),
            skew 172 ps at SS, 143 ps at TT, 133 ps at FF
   flat: 77845 clock pins (48 SRAM), insertion 729 ps at SS (u_axil_slave.write_data[7]$_DFFE_PP_/CLK),
         skew 200 ps at SS, 144 ps at TT, 133 ps at FF
   clock_insertion: FAIL, ... (the earliest sinks: u_axil_slave.bvalid_q at the top, partition 0's
                    u_rf_sign clock over both levels at SS and TT)
   flat_timing: PASS, both final netlists with their parasitics, one corner a session; func SS setup 3/0 hold 26/0;
                func FF setup 172/0 hold 3/0; shift SS setup 496/0 hold 32/0; shift FF setup 653/0 hold 7/0;
                bist SS setup 3/0 hold 26/0; bist FF setup 172/0 hold 3/0 ps (worst/total)
   slvt_share: PASS, partition 6.6% (5391 of 82058); top 10.2% (3096 of 30211); whole design with 6 partitions
               6.8% (35442 of 522559); limit 32%
   utilization: PASS, partition 41.1% ...; top 73.9% ...
   (idle_power was still building its gate-level model when it was stopped; ir_drop and bist_netlist did not run)

Clock insertion and skew over both levels, before and after this record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 33
     - Record 35
     - Record 36
   * - flat insertion at SS
     - 662 ps
     - 725 ps
     - 729 ps
   * - flat skew at SS, TT, FF
     - 241, 198, 187 ps
     - 197, 117, 100 ps
     - 200, 144, 133 ps
   * - latest sink
     - ``u_axil_slave.write_data[27]``
     - ``u_axil_slave.write_data[25]``
     - ``u_axil_slave.write_data[7]``

The routed ECO now keeps the AXI4-Lite registers' mean on the collector's,
but one of them, 134 um from its leaf, sets the insertion, and the early
ungated registers at the pins of the same branch set the top's skew. Both
figures are worse than record 35's, and the insertion worse than record
33's 662 ps.

What was run and what was not
-----------------------------

The top ran from synthesis to GDS through make at eight threads on the RTL
of 188414f: ``make top-final`` to the first round's finished database, then
``make top-final -o build/efe_top/4_3_eco.odb`` for the second round and
the finish, once 19c4851 had added it. The recorded sign-off and the own
checks ran once, on the second round's finished database. The trial of 0f4c380 ran in
a build folder of its own and was stopped after its balance step; the route
repair of 4f56c7c ran in this build folder and was stopped after 12 minutes,
and the finished files of the second round, copied aside before it, were put
back before sign-off (compared byte for byte). The partition was not laid
out again. CI passed on a clean clone of d00f2f1, which carries the bench
of db0c572 and the flow of this layout (11 of 11 steps, 56.7 minutes at a
lowered priority beside the sign-off and own checks); an earlier CI run on
the same bench, before the second hold round was added, passed as well
(11 of 11, 20.8 minutes).

Open after this record: the clock slew at ``u_axil_slave.write_data[7]``
(the clock step's leaf move needs a repeater or a leaf of its own for a
register far from its leaf's centroid), the routing marker of the second
hold round's route, and the flat insertion and skew above.
