Top: the collector's register groups balanced, and the reset's branch to the stream's valid gate
===============================================================================================

Record 34 took the top on the AXI4-Lite slave's core-reset repair (361b481)
to its global route, where the repair steps ended at -171.0 ps of setup at
SS on the stream's ready path: the tree builder's own balancing had left
the collector's ungated registers some 180 ps ahead of its gated ones. This
record mends the tree stage and the global route's first repair step
(08ad6c9), lays the top out again from record 34's placement, routes it,
runs the routed ECO and the finish, and signs it off. The partition is
record 27's (rebuilt in record 34), and the top's synthesis, floorplan and
placement are record 34's, whose inputs have not changed since.

The tree on record 34's trial
-----------------------------

A session on the tree stage's database of record 34's trial walked the clock
path of each of the collector's 5,961 registers of ``clk`` up to the first
clock gate or to the collector's root, at SS on the placement's estimate:

.. code-block:: text

   registers on the builder's register tree (clkbuf_regs_0_clk)   1,898   mean 826.8 ps (807.1 to 851.5)
   behind the 74 clock gates that synthesis added                 4,063   group means 910.9 to 1,072.2 ps
   the gate _30861_ (u_error_log, 124 registers)                           1,046.5 ps, behind 13 delay buffers
                                                                           of the builder (delaybuf_19_clk to
                                                                           delaybuf_31_clk, BUFx12f_ASAP7_75t_SL)
   the gate _30840_ (a histogram bin, 36 registers)                          910.9 ps, behind none

The builder had hung chains of its delay buffers between the buffers of its
gate tree (102 of them in all, besides the 19 on the mux's output that the
stage already removed), and still left the groups 160 ps apart. Record 34's
trial had removed only the 15 that drove a gate's clock pin directly.

The change (08ad6c9, ``flow/efe_top/cts.tcl``)
----------------------------------------------

- The tree stage removes every delay buffer of the builder once the tree is
  built.
- Once the global route has given the reference latencies, and before the
  trunk and the collector are balanced to the partitions, the collector's
  registers of ``clk`` are grouped by the head of their subtree: a
  synthesized clock gate's clock pin, or the input of the buffer on the
  collector's root net that carries them. Delay cells ahead of each head
  bring every group's mean to the latest group's, at SS on the placement's
  estimate: one cell a group a round, the coarsest that the group's gap takes
  by the delays seen so far, with one timing update a round. A cell that
  overshoots is taken out and a finer one tried.

The step's first form stopped the stage with an error (it read a pin's
arrival before updating the timing). A session of the mended step alone on
the tree database of that first start took 81 s and 4 rounds, and took the
groups from 403.1 to 504.8 ps to 483.9 to 508.5 ps.

The tree stage
--------------

.. code-block:: text

   clock: 102 delay buffers of the builder removed inside the collector's tree
   clock clk slow registers: 5961 pins, latency 318.3 to 410.9 ps, mean 358.4, spread 92.5   (3_1_tree)
   clock: 75 register groups of the collector from 329.1 to 409.5 ps at SS on the placement's estimate
   clock: balanced, 75 register groups of the collector from 394.6 to 415.3 ps, 130 delay cells in 3 rounds
   clock: collector registers at 488.2 ps, partition registers at 713.5 ps (pins plus 258.9)
   clock: clock_collector 2 delay cells added, 0 removed, -4.5 ps left
   clock: clock_gate 0 delay cells added, 0 removed, -54.2 ps left
   clock clk slow registers: 5961 pins, latency 597.4 to 630.3 ps, mean 615.0, spread 32.9
   stage 3_cts: wns -112.6 ps, tns -482.7 ps, hold 7.5 ps, cells 28951, area 4798.6 um2, flops 6187, slvt 3026, utilization 73.9%

.. list-table:: The tree stage and the global route, records 34 and 35
   :header-rows: 1

   * - Figure
     - Record 34
     - Record 35
   * - ``clk`` registers' spread at SS, tree stage
     - 263 ps
     - 32.9 ps
   * - tree stage: setup WNS, TNS; hold
     - -113.3, -4,597.0; +6.3 ps
     - -112.6, -482.7; +7.5 ps
   * - tree stage: cells
     - 34,027
     - 28,951
   * - ``clk`` registers' spread at SS, global route
     - 275.4 ps
     - 39.8 ps
   * - global route stage line: setup WNS, TNS
     - -188.7, -1,686.4 ps
     - -20.4, -61.1 ps

The AXI4-Lite gate's branch hangs on the collector's root, behind the
collector's delay cells, and its registers now stand 54 ps after the
collector's at the tree stage (``clock_gate ... -54.2 ps left``), since the
collector needs two delay cells where it needed one. The stage can only add
delay ahead of the gate; the routed ECO's balance step evens the AXI4-Lite
registers to the collector's, as in record 33.

The global route, first start
-----------------------------

.. code-block:: text

   stage 4_1_grt: wns -20.4 ps, tns -61.1 ps, hold 10.0 ps, cells 29610, area 4861.1 um2, ...
   timing 4_1_grt func SS: setup -277.7 ps, hold -25.8 ps, 10 slew and 0 capacitance violations
   stage 4_1_grt_slew: wns -66.5 ps, tns -313.1 ps, hold -0.3 ps, cells 29659, ...
   stage 4_1_grt_func: wns -3.3 ps, tns -3.3 ps, hold 10.0 ps, cells 29858, ...
   stage 4_1_grt_setup_slow: wns -84.4 ps, tns -96.3 ps, hold -64.3 ps, cells 29838, ...

The stream's ready path, -113.2 ps at the global route's stage in record 34,
read -8.0 ps in a session at SS alone on the database after the repair steps, and the scan hop into ``u_command.cfg_wr[5]`` no
longer binds. ``setup_slow`` started at -429.2 ps and ended at -84.4 ps,
both on ``m_axis_tvalid`` from the synchronizer. Every other load of the
synchronizer kept 480 ps or more (the core's copies of the reset 557 ps,
the AXI4-Lite registers over 1.3 ns). The branch to the stream's valid gate
ran:

.. code-block:: text

   u_clock_gen.u_reset_sync.stage_1$_DFF_PN0_/CLK    823.3   (403.2, 195.2) um, the foot of the band
   wire4867/Y  (BUFx6f)                              905.2   (403.2, 195.2)
   wire4863/Y  (BUFx12f)                             949.4   (459.6, 195.2)
   wire12019/Y (BUFx16f)                            1004.1   (535.8, 195.2)
   wire12018/Y (BUFx12f)                            1144.0   (595.2, 106.7)   the channel
   wire12017/Y (BUFx16f)                            1202.5   (595.2, 26.7)
   wire8180/Y  (BUFx16f)                            1349.9   (467.3, 4.6)     128 um back along the edge
   _30501_/Y   (NOR2x2)                             1381.3   (528.0, 4.6)     the stream's valid gate
   m_axis_tvalid (out)                              1417.6
   slack                                             -80.0   (a session at SS alone on the database)

The change (08ad6c9, ``flow/efe_top/grt_repair.tcl``): the global route's
first repair step removes the branch's buffers and puts a
``BUFx12f_ASAP7_75t_SL`` beside the synchronizer and one every 75 um along
the route: the foot of the band, the channel between the south partitions
nearest the gate (x 600 um), and the south edge. On that database the
change gave seven repeaters over 463.8 um, and the worst path to
``m_axis_tvalid`` then ran from the stream's register, at +26.7 ps on the
placement's estimate.

The global route with the change
--------------------------------

The whole global route ran again from the tree stage's database, with the
reset's branch rebuffered in the slew step:

.. code-block:: text

   stage 4_1_grt: wns -20.4 ps, tns -61.1 ps, hold 10.0 ps, cells 29610, area 4861.1 um2, ...
   reset: branch to _30501_ rebuffered, 14 buffers removed, 7 repeaters over 463.8 um by the channel at x 600.0 um
   stage 4_1_grt_slew: wns -74.7 ps, tns -314.2 ps, hold -0.3 ps, cells 29648, area 4868.1 um2, ...
   stage 4_1_grt_shift: wns 502.0 ps, tns 0.0 ps, hold 10.0 ps, cells 29672, area 4869.9 um2, ...
   stage 4_1_grt_func: wns -16.1 ps, tns -28.0 ps, hold 10.0 ps, cells 29847, area 4882.2 um2, ...
   stage 4_1_grt_setup_slow: wns 6.1 ps, tns 0.0 ps, hold -55.6 ps, cells 29834, area 4879.6 um2, ...
   stage 4_1_grt_hold_fast: wns 130.7 ps, tns 0.0 ps, hold 10.0 ps, cells 30120, area 4900.5 um2, ...
   stage 4_1_grt_shift_slow: wns 499.6 ps, tns 0.0 ps, hold 25.7 ps, cells 30120, area 4900.5 um2, ...
   stage 4_1_grt_shift_fast: wns 668.7 ps, tns 0.0 ps, hold 10.1 ps, cells 30121, area 4900.6 um2, ...

The stage line before the steps equals the first start's, since nothing
ahead of the steps changed. ``setup_slow``, the step that ended at -171.0 ps
in record 34, now ends at +6.1 ps with no negative endpoint. The steps with
both corners loaded (``slew``, ``func``) read the AXI4-Lite paths false, so
their lines are not the top's setup. In the ``setup_slow`` session the
``clk`` registers stood at 734.8 to 785.9 ps (spread 51.1 ps) and the
AXI4-Lite registers at 762.3 to 941.2 ps (mean 811.2 ps), which the routed
ECO's balance step evens.

Detailed route, routed ECO and finish
-------------------------------------

``make top-final`` then ran the detailed route, the routed ECO, the finish
and the GDS (05:37 to 07:31). The detailed route took 29.6 minutes at eight
threads (peak 14.5 GB) and ended with one marker, a metal spacing between
``VSS`` and a ``scan_en`` net at (514.8, 275.4) um on M3; the ECO's full
detailed route cleared it.

.. code-block:: text

   stage 4_2_route: wns 192.0 ps, tns 0.0 ps, hold -207.4 ps, cells 30121, area 4900.6 um2, ...
   eco_hold: clock, 1 cells moved, 0 router markers, worst register clock slew 50.1 ps at TT (gen_partition[4].u_partition/clk)
   eco_balance: before, AXI4-Lite registers at 640.9 ps (602.6 to 735.8), the collector's at 613.7
   eco_balance: AXI4-Lite branch clkbuf_regs_2_axil_clk/A, 122 registers at 608.3 ps, 110.1 ahead of the latest
   eco_balance: AXI4-Lite branch clkbuf_0_net78/A, 60 registers at 650.0 ps, 68.4 ahead of the latest
   eco_balance: feed on clock_collector_delay8168_net would put the gate's registers at 703.7 ps
   eco_balance: feed on clock_collector_delay8167_net would put the gate's registers at 602.1 ps
   eco_balance: extracted, AXI4-Lite registers at 710.3 ps (660.8 to 722.5), the collector's at 623.8
   eco_balance: balance, 9 cells added, 0 router markers, setup -26.0 ps at SS
   eco_hold: hold_func, 88 endpoints, 260 buffers, hold 5.1 ps after them
   eco_hold: hold_shift, 2 endpoints, 2 buffers, hold 7.0 ps after them
   eco_hold: hold_func_slow, 45 endpoints, 84 buffers, hold 5.3 ps after them
   eco_hold: hold_shift_slow, 0 endpoints, 0 buffers, hold 32.5 ps after them
   eco_hold: end at SS setup -34.0 ps, hold 25.2 ps, 261 buffers, 0 router markers
   stage 4_3_eco: wns -34.0 ps, tns -160.3 ps, hold 25.2 ps, cells 30392, area 4921.3 um2, ...
   eco: end setup -34.0 ps, hold 25.2 ps, 1 cells swapped
   stage final_eco: wns -34.0 ps, tns -149.7 ps, hold 25.2 ps, cells 30392, area 4921.3 um2, ...
   eco_hold: check_func on final at FF, setup 128.0 ps, hold -0.8 ps
   eco_hold: check_shift on final at FF, setup 711.4 ps, hold 7.1 ps

The balance step evened the AXI4-Lite branches to their latest, 718.4 ps,
and then chose the gate's feed along the collector's delay cells. Its rule
takes the tap nearest the riser whose registers stand no more than 10 ps
ahead of the collector's: the tap that gave 602.1 ps stood 11.6 ps ahead,
so it took the one before, at 703.7 ps. The AXI4-Lite registers therefore
ended 86.5 ps after the collector's (extracted at SS), where record 33's
ended 5.6 ps after. The hold steps then needed 261 buffers on 89
endpoints (23 in record 33), mostly on scan and data paths from the
collector into the AXI4-Lite registers, and one such path stays 0.8 ps
short at FF.

Every step of the routed ECO changed the layout (one clock leaf moved and a
repeater on the gate's wire, nine delay cells, 261 hold buffers, one
threshold swap), so no ECO script of the flow goes unused by this layout.

Sign-off
--------

``signoff run signoff/efe_top.toml -j 12 --record`` ran on this top from
07:31 to 08:49, beside the own checks below:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 68 s
           fail reset/rst_n: rst_n to u_clock_gen.u_reset_sync.stage_0: stage 1 of 2 (u_clock_gen.u_reset_sync.stage_0)
           must feed one flip-flop of its own clock and nothing else, and feeds u_clock_gen.u_reset_sync.port_0,
           u_clock_gen.u_reset_sync.stage_1
   FAIL  slack        47 of 54 items passed, 290 s
           fail setup/func/SS: -0.029643 ns (at least 0), m_axis_tready to u_collector.u_error_log.release_select[0]$_SDFF_PP0_/D;
           7 of 12716 endpoints miss, by 0.1124 ns in all
           fail output_setup/func/SS: -0.011292 ns (at least 0), u_clock_gen.u_reset_sync.stage_1$_DFF_PN0_/QN to m_axis_tvalid;
           1 of 112 endpoints miss
           fail hold/func/FF: -0.000786 ns (at least 0), u_command.cfg_wr[3]$_SDFF_PN0_/QN to u_axil_slave.write_data[1]$_DFFE_PP_/SI;
           1 of 12720 endpoints miss
           (the same three in bist, and the hold miss in shift)
   PASS  electrical   19 of 19 items passed
   PASS  clocks       21 of 21 items passed
   PASS  power        3 of 3 items passed
   PASS  mutants      2 of 2 items passed (all: 86.7%, the same four survivors as record 33)
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 4683 s
   OPEN  levels       0 of 1 items passed
   OPEN  goals        2 of 3 items passed (bench_frame_cycles 788.47, at most 768)
   figures: ... cell_area_um2=4921.3 wire_length_um=5.6481e+05 power_mw=5.9771 period_ns=1 setup_slack_ns=-0.029643
            hold_slack_ns=-0.000786 timed_endpoints=38499 ...
   SIGNOFF FAIL efe_top (not signed off): 25 passed; failed: crossings, slack; open: levels, goals;
            not applicable: frozen, antenna, rebuilt, faults, record

The bench (16 of 16), coverage (lines 98.2%, branches 96.3%), gate-level
simulation (24 of 24), equivalence, structure, design, grid, placement,
constraints, exceptions, SDC, macros, RTL and corners passed as well.

The clocks group passed with every port skew: ``clk`` 25.2 ps and
``axil_clk`` 47.6 ps at SS (38.8 ps in record 33), clock slew 36.9 ps at
TT. The power and IR figures leave the partitions out: sign-off counts a
hardened block's power from that block's own sign-off run under the build
folder, and the partition's has not run in this build folder since it was
laid anew in record 34. The run read 5.98 mW (644.75 mW in record 33) and a
drop of 0.38% on VDD and 0.64% on VSS (1.24% and 1.35% in record 33), so its
``power`` and ``ir`` passes say nothing of the partitions' current, and the
``levels`` item is open for the same reason. ``--record`` wrote these
figures to ``runs/signoff.csv``.

Causes, read in sign-off's reports:

- ``crossings``: the RTL of 361b481 takes the ports' copy of the reset from
  the synchronizer's first register, so that register feeds two second
  registers (``stage_1`` and ``port_0``), which can resolve its release on
  different edges. Sign-off's check of the crossings had not run on that RTL
  before this record (record 34 ran only lock, design, bench, coverage and
  mutants). The mend takes the ports' copy from the second register; it is
  in the RTL after this record, and this layout does not carry it.
- ``setup`` at SS: the stream's ready input is timed from the mean arrival
  of ``clk`` (669.7 ps on sign-off's extraction, the partitions' registers
  included), and the error log's ``release_select[0]`` is clocked at
  550.8 ps, where the collector's registers' mean was 623.8 ps on the ECO's
  extraction. The path crosses from the port at the south edge into the
  band. The global route's ``setup_slow`` step had ended with no negative
  endpoint (+6.1 ps at worst).
- ``output_setup`` at SS and ``hold`` at FF: the synchronizer and the
  AXI4-Lite registers hang behind the AXI4-Lite gate, which the ECO's
  balance left 86.5 ps after the collector's registers (above). The
  synchronizer's branch to ``m_axis_tvalid``, rebuffered at the global
  route, starts from a clock at 766.0 ps and misses by 11.3 ps; the hold
  miss is a scan hop from ``u_command`` into an AXI4-Lite register, whose
  clock stands 115.5 ps after the launching register's at FF.

Own checks
----------

The own checks that need no parasitics ran by their make targets on the
final databases and netlists of records 27 (partition) and 35 (top), beside
the sign-off run (07:35 to 08:12):

.. code-block:: text

   four_state: PASS, efe_top RTL ... 407 cycles after reset, no unknown control output, every axil_clk_out period 2.0 ns;
               netlists build/efe_partition/final.v and build/efe_top/final.v ... PASS
   scan_shift top: PASS, top, 6 partitions of 11935 scan flops and 6185 of its own: chains of 19445i 19451i 19451i 19448 flops
   slvt_share: PASS, partition 6.6% (5391 of 82058, final.odb); top 10.2% (3098 of 30392, final.odb);
               whole design with 6 partitions 6.8% (35444 of 522740); limit 32%
   utilization: PASS, partition 41.1% ...
   bist_netlist: PASS, March C- with all four backgrounds together and each alone at 1.0 GHz on the top's and every
               partition's final netlist finds no fault, and a stuck-at-0 in u_rf_sign of partition 2 ...

``clock-insertion`` and ``flat-timing`` started on sign-off's parasitics
after the run. ``make clock-insertion`` (08:43 to 09:01, with the
partition's parasitics extracted by the check itself, since the partition's
sign-off run is missing from this build folder):

.. code-block:: text

   efe_top: 6187 clock pins (0 SRAM), insertion 725 ps at SS (u_axil_slave.write_data[25]$_DFFE_PP_/CLK),
            skew 137 ps at SS, 111 ps at TT, 100 ps at FF
   flat: 77845 clock pins (48 SRAM), insertion 725 ps at SS (u_axil_slave.write_data[25]$_DFFE_PP_/CLK),
         skew 197 ps at SS, 117 ps at TT, 100 ps at FF
   clock_insertion: FAIL, ...

Against record 33 (662 ps; skew 241, 198 and 187 ps) the flat skew fell at
every corner and the insertion rose, its latest sink an AXI4-Lite register
behind the late gate. ``make flat-timing`` (09:01 to 09:10) on both final
netlists fails as sign-off does, in func and bist:

.. code-block:: text

   flat_timing: FAIL, negative slack in func SS setup, func FF hold, bist SS setup, bist FF hold; func SS setup -22/-84
                hold 25/0; func FF setup 92/0 hold -1/-1; shift SS setup 569/0 hold 32/0; shift FF setup 711/0 hold 7/0 ...

``ir-drop`` and ``idle-power`` were not run on this layout.

A trial of the balance step's tap rule
--------------------------------------

The routed ECO's balance step, with a rule that takes the tap nearest the
collector's mean early or late (e202004), ran on this record's clock-step
database in a build folder of its own (``BUILD_ROOT``), and the four hold
steps after it; the fix step with its full route, the finish and sign-off
did not run on it:

.. code-block:: text

   eco_balance: the gate's feed ... moved behind clock_axil_tap on clock_collector_delay8167_net, registers expected at 602.1 ps
   eco_balance: extracted, AXI4-Lite registers at 604.8 ps (555.3 to 616.9), the collector's at 628.3
   eco_balance: balance, 9 cells added, 0 router markers, setup -27.1 ps at SS
   eco_hold: hold_func, 61 endpoints, 82 buffers, hold 5.1 ps after them
   eco_hold: hold_shift, 1 endpoints, 1 buffers, hold 7.0 ps after them
   eco_hold: hold_func_slow, 29 endpoints, 39 buffers, hold 5.0 ps after them
   eco_hold: hold_shift_slow, 0 endpoints, 0 buffers, hold 32.5 ps after them

The AXI4-Lite registers stand 23.5 ps ahead of the collector's instead of
86.5 ps after, and the hold steps put 122 buffers where this record's put
346. The synchronizer sits behind the same gate, so its branch to
``m_axis_tvalid`` starts about 100 ps earlier. The stream's ready path into
the error log (-27.1 ps at SS here) does not depend on the gate and needs a
change of its own.

What was run and what was not
-----------------------------

The top ran from its tree stage to GDS through make at eight threads on
record 34's placement, and the recorded sign-off ran on the result. The
layout carries the RTL of 361b481, not the synchronizer's mend (188414f)
nor the balance step's new rule (e202004), both made after the run; neither
has been laid out or signed off. The partition was not built again, and its
sign-off was not run in this build folder. The RTL of 188414f passed
quick Verilator runs of ``test=core_reset``, ``axil_reset``, ``regs``,
``start`` and ``backpressure``, and the bench's new bound failed on the RTL
before it. Sign-off's crossing check reads a layout, so it has not judged
188414f: a run with ``--only crossings,structure`` after the change read
this record's layout and failed the same item. CI passed on a clean clone
of 9fd3260, which carries both changes (11 of 11 steps, 15.7 minutes beside
the own checks), so the bench, coverage and mutants pass on them at both
levels.
