Top: laid out again for the AXI4-Lite slave's core-reset repair
================================================================

The AXI4-Lite slave's handshake is no longer reset by ``rst_n`` (361b481):
its ports refuse new accesses from a registered copy of the core reset and
answer every access they have taken. The change is at the top alone, so
the top is laid out again from its synthesis on the partition's views.
This machine started with an empty build folder, so the partition was
rebuilt first.

Partition, rebuilt from a clean checkout
----------------------------------------

``make final partition-views`` at eight threads ran from 21:41 to 00:16 on
the RTL and flow of record 27, and every stage line equals that record's:

.. code-block:: text

   stage 2_place: wns 11.3 ps, tns 0.0 ps, hold 2.0 ps, cells 77350, area 11180.6 um2, flops 11935, slvt 3168, utilization 39.9%
   stage 3_cts: wns 7.8 ps, tns 0.0 ps, hold 5.0 ps, cells 80315, area 11589.6 um2, flops 11935, slvt 3956, utilization 40.7%
   stage 4_1_grt: wns 50.1 ps, tns 0.0 ps, hold 10.0 ps, cells 81393, area 11753.4 um2, flops 11935, slvt 5387, utilization 41.0%
   stage 4_2_route: wns 54.9 ps, tns 0.0 ps, hold -54.6 ps, cells 81393, area 11753.4 um2, flops 11935, slvt 5387, utilization 41.0%
   eco_hold: end hold 2.6 ps, setup 5.5 ps, 665 buffers on 1141 nets, 0 pins left for setup, 0 markers
   stage final_eco: wns 18.7 ps, tns 0.0 ps, hold 2.6 ps, cells 82058, area 11801.9 um2, flops 11935, slvt 5391, utilization 41.1%

So record 27's partition, its sign-off and its views stand for this build.

The top on the new RTL
----------------------

``make top-synth`` gave 19,709 cells (19,708 before). The first start of ``make top-final``
ran at 14 threads (16a1cd7) and was stopped in the global route's repair
steps; a second start at 8 threads (22c1364) gave the same stage lines
through ``2_place``, so the thread count is not the cause of what follows,
and the count went back to 8.

.. code-block:: text

   stage 2_place: wns -271.4 ps, tns -1647.7 ps, hold -14.0 ps, cells 23660, area 4222.7 um2, ...
   stage 3_cts: wns -102.8 ps, tns -2993.6 ps, hold -79.9 ps, cells 32331, area 5052.1 um2, ...
   stage 4_1_grt: wns -172.5 ps, tns -1526.5 ps, hold 10.0 ps, cells 34000, area 5186.7 um2, ...
   timing 4_1_grt func SS: setup -581.3 ps, hold -96.3 ps, 7 slew and 0 capacitance violations
   timing 4_1_grt func FF: setup -224.4 ps, hold -76.2 ps, 7 slew and 0 capacitance violations

Record 29, the last run of the top from its floorplan, read +14.5 ps at the
same stage line and -83.7 ps in func at SS. The worst path ran from the
synchronizer's output to ``m_axis_tvalid``:

.. code-block:: text

   u_clock_gen.u_reset_sync.stage_1$_DFF_PN0_/CLK   802.4   (axil_clk, at the south edge, x 399 um)
   _30501_/Y (NOR2x2)                               1429.9  (the stream's valid gate, in the band, y 200 um)
   m_axis_tvalid (out)                              1773.3  (south edge, x 578 um)
   slack                                            -581.3

The synchronizer's new registers feed the AXI4-Lite readies at the south
edge, and global placement now put the whole synchronizer there, beside
the slave (y 4.6 um). The stream's valid gate, whose other input is the
stream's register in the band, stayed in the band (y 199.7 um), so the
reset ran 200 um up to it and 200 um back down to the port.

A start from the placement with the gate moved beside the port's buffer
read -207.7 ps in func at SS at the global route. Its worst paths were
scan inputs (below), then the core's registered copies of the reset
(``reset_n``, ``partition_rst_n``), which stand in the band, at -125.2 and
-126.4 ps from the synchronizer at the south edge.

Fixes in ``flow/efe_top/eco.tcl``, before the placement's repair:

- the stream's valid gate is moved beside the port's buffer when it stands
  more than 20 um from it (moved 200.1 um);
- the synchronizer's four registers are moved to the foot of the band,
  above their column, when they stand more than 20 um below it (moved 178
  to 184 um).

The stage was started again from the placement with both moves. The tree
stage then closed hold, with more hold buffers than record 29 (7,354
against 2,661), since the top's registers spread over 263 ps at SS on the
placement's estimate:

.. code-block:: text

   reset: u_clock_gen.u_reset_sync.stage_1$_DFF_PN0_ moved 178.4 um up to the foot of the band
   reset: _30501_ moved 200.1 um to m_axis_tvalid's buffer output151
   stage 3_cts: wns -113.3 ps, tns -4597.0 ps, hold 6.3 ps, cells 34027, area 5178.3 um2, ...
   stage 4_1_grt: wns -188.7 ps, tns -1686.4 ps, hold 10.0 ps, cells 34682, area 5239.2 um2, ...
   timing 4_1_grt func SS: setup -237.1 ps, hold -128.1 ps, 10 slew and 0 capacitance violations
   timing 4_1_grt func FF: setup 44.6 ps, hold -100.5 ps, 10 slew and 0 capacitance violations
   timing 4_1_grt shift SS: setup 527.9 ps, hold 30.9 ps, 10 slew and 0 capacitance violations

The core's copies of the reset are no longer among the five worst paths.
The path to ``m_axis_tvalid`` improved from -581.3 to -237.1 ps and is
still the worst at SS: the placement's repair buffered the reset's wire
from the band to the port with small buffers, and it takes 686 ps on the
global route's estimate. The stream's ready into the error log's release
select follows at -113.2 ps, as in records 26 and 29, where the later
steps repaired it.

The global route's repair steps then ran, each with one corner:

.. code-block:: text

   stage 4_1_grt_func: wns -168.1 ps, tns -1471.0 ps, hold 10.0 ps, cells 34864, area 5257.4 um2, ...
   stage 4_1_grt_setup_slow: wns -171.0 ps, tns -1543.5 ps, hold -137.2 ps, cells 34858, area 5256.3 um2, ...

``setup_slow`` started at -254.1 ps on a scan input (``u_command.cfg_wr[5]``
from ``u_axil_slave.write_index[10]``, the last hop of chain 0 into its
tail) and ended at -171.0 ps on the stream's ready path, where record 29's
same step ended at -13.4 ps.

Cause of the stream's ready path
--------------------------------

On the global route's database with its parasitics at SS (late arrivals),
the top's registers stand in two groups. Those on the collector's ungated
tree arrive at 520 to 555 ps (``u_command``, ``u_bist_seq``, the
collector's arbiter, ``u_cycle``, ``u_frames`` and ``data_q``), those behind
the synthesized clock gates at up to 811 ps (means of 702 ps for
``u_error_log``, 747 ps for ``u_stream_out``, 759 and 771 ps for the
histograms, 773 ps for ``gen_queue``), since the tree builder put eight
delay buffers (``delaybuf_7_clk`` to ``delaybuf_14_clk``, 120 ps) ahead of
a gate. The stage balances the collector's mean to the partitions'
registers (711.4 ps), so the ungated registers stand some 180 ps early. The
error log's ``release_select[0]`` is one of them (460.6 ps on this path, the
early arrival with the 5% derate), and the stream's ready is timed from the
mean arrival of ``clk`` (688.7 ps) plus 450 ps:

.. code-block:: text

   m_axis_tready input external delay               1138.7
   u_collector.u_error_log.release_select[0]/D     1463.1
   clock_collector_delay7962/Y (HB4xp67)   251.9    1294.9   (capture clock)
   clkbuf_leaf_116_core_clk_regs/Y           40.0    1460.0   (capture clock)
   slack                                            -50.9    (this session, on the stage's database)

Record 33's clock insertion (241 ps of skew at SS, ``signoff/pending``, row
``clock_insertion``) had its earliest sink in the ungated group as well
(``u_command.cfg_wr[2]``); in this layout the spread falls on the stream's
ready path. The next step is to take the builder's
delay buffers out ahead of the collector's clock gates and balance the
gated groups to the ungated ones, as the tree stage already does for the
AXI4-Lite gate, then judge the run again at the global route. The scan
input's miss above has the same shape: it runs from the AXI4-Lite slave at
the south edge (its registers' mean 653.6 ps) to the tail of chain 0 in the
band, an ungated register of ``u_command`` (their mean 533.8 ps).

A trial of that first half (``runs/34_clock_trial/gate_delay_buffers.patch``
on ``flow/efe_top/cts.tcl``, not kept) took 15 of the builder's delay
buffers out ahead of the clock gates and ran the tree stage and the global
route again on the same placement:

.. code-block:: text

   clock: 15 delay buffers of the builder removed ahead of the clock gates
   stage 3_cts: wns -159.2 ps, tns -6131.9 ps, hold 6.3 ps, cells 35259, area 5265.3 um2, ...
   clock clk slow registers: 5961 pins, latency 566.0 to 831.2 ps, mean 731.3, spread 265.2
   stage 4_1_grt: wns -168.2 ps, tns -1497.3 ps, hold 10.0 ps, cells 35763, area 5314.8 um2, ...
   timing 4_1_grt func SS: setup -195.2 ps, hold -126.2 ps, 10 slew and 0 capacitance violations

The registers' spread at the global route went from 275.4 to 265.2 ps and
the stream's ready path from -113.2 to -151.3 ps, so the buffers ahead of
the gates are not the main part of the spread, and the change was not
kept. The gated groups still need to be measured one by one, and balanced
to the ungated tree by the stage, before the next run.

What was run and what was not
-----------------------------

The run with both moves was stopped after its ``setup_slow`` step, before
the hold steps and the detailed route, and the trial after its global
route's stage line. No routed, extracted or
sign-off figure exists for the RTL of 361b481, so the top's sign-off figures
in the README remain those of record 33, made from the RTL before it. The
bench, coverage and mutants of both levels ran on the new RTL
(``signoff run --only lock,design,bench,coverage,mutants``): top 16 of 16
bench items, lines 98.2%, branches 96.3%, mutants 26 of 30 with the same
four survivors as record 33; partition 15 of 15 bench items and its
mutants. The own checks did not run on any database of this record.

.. list-table:: The top at its global route (ps)
   :header-rows: 1

   * - Figure
     - Record 29
     - First start
     - Both moves
   * - tree stage: setup, hold
     - -132.2, +8.2
     - -102.8, -79.9
     - -113.3, +6.3
   * - global route stage line: setup
     - +14.5
     - -172.5
     - -188.7
   * - func at SS: setup
     - -83.7
     - -581.3
     - -237.1
   * - ``setup_slow`` (SS alone)
     - -13.4
     - not reached
     - -171.0
