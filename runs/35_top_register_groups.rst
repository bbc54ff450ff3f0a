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

RESULTS-ROUTE

Sign-off
--------

RESULTS-SIGNOFF

What was run and what was not
-----------------------------

RESULTS-NOT
