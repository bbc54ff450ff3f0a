Top: the error log at placement and the tree's insertion
========================================================

Record 22 left the top on the rebuilt partition at ``wns -322.3 ps`` after
placement, all of it inside the collector's error log, and with the
partitions' clock pins near 700 ps after the tree stage, so that the
insertion over both levels came to about 970 ps against the 600 ps budget.
Both were traced here and fixed in the flow. The RTL was not changed.

The partition was being rebuilt at the same time. Its views were written
from that build's tree stage database (``3_cts.odb``, no ``3_cts.sdc`` beside
it) by ``flow/stages/views.tcl``, one corner a session, on the placement
estimate, since that database has no extraction. Every figure below
therefore uses views from the partition's tree stage, not from a finished
partition. Their clock file gives the partition's own tree at SS as
``slow,290.6,247.6,314.6`` (mean, earliest, latest), against 257.2 ps on the
extracted parasitics of record 22. The top was synthesized from the current
RTL by ``make top-synth``. The stages ran by their own scripts on cores 8 to
11 at four threads, the flow of f321a21 in ``build/base`` and the changed
flow in ``build/trial_C``. ``make top-cts TOP_THREADS=4`` then rebuilt the
top in the build itself from synthesis with the committed flow and gave the
same figures at every stage.

Error log at placement
----------------------

The worst paths run from one round of the oldest-front search to the next,
through the select of the registered round and a 60-bit stamp compare. On
the worst path four buffers on ``pick_2_q[0]``'s select net (fanout 65)
brought it to 356.5 ps at the compare's first gate, and six of the compare's
ten stages had a buffer of their own (253 ps in all), although each of those
stages drives a single gate:

.. code-block:: text

   base, 2_place, SS:
     pick_2_q[0] -> pick_3_q                                          -366.7 (VIOLATED)
       place3280 BUFx6f, place3277 BUFx10, fanout5101 BUFx2, fanout5100 BUFx2 (16 loads)   356.5 at the first NOR
       _30354_ INVx1 -> place2090 BUFx3 -> _30355_ AOI21x1 -> place2022 BUFx6f -> _30356_ INVx1
         -> place1952 BUFx3 -> _30363_ AO21x1 -> place1894 BUFx6f -> _30364_ AO21x1 -> place1859 BUFx6f ...
     first_valid[5] -> pick_1_q[2]                                    -301.7
     pick_1_q[1] -> pick_2_q[0]                                       -257.9
     549 failing endpoints, 472 of them in the log (first_stamp 246, second_stamp 192)

The log's cells stand within about 150 x 80 um of the band (x = 443 to
592 um, y = 196 to 276 um), so its logic was not spread along the band. The
``place`` buffers come from the timing-driven step of global placement,
which repaired the design once at 29% overflow and kept the result:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/1, virtual: false.
   [INFO GPL-0101]    Iter: 294, overflow: 0.293, keep resizer changes at: 1, HPWL: 468829634
   [INFO RSZ-0037] Found 494 long wires.
   [INFO RSZ-0038] Inserted 1644 buffers in 500 nets.

At that overflow the cells were still far apart, so nets of one gate got
long-wire buffers, and 2,286 of them were left on the placed top. The repair
after placement then built its own fanout and wire buffers (1,330 and 1,104)
around them, which made the select trees up to seven buffers deep
(``pick_1_q[1]`` to ``pick_2_q[0]``). The
``-keep_resize_below_overflow 0`` option now makes that step virtual at the
top: it weights the nets as before and undoes its resizing, and
``repair_design`` buffers the placed cells.

.. list-table:: Placement, SS setup on the placement estimate
   :header-rows: 1

   * - Flow
     - WNS
     - TNS
     - Failing endpoints
     - Worst in the log's rounds
     - Buffers from placement (place, fanout, wire, load_slew)
     - Cells
   * - base (f321a21)
     - -366.7
     - -57,616.7
     - 549
     - -366.7 (``pick_3_q``)
     - 2,286, 1,330, 1,104, 315
     - 23,262
   * - resizing of the timing-driven step not kept
     - -512.7
     - -1,681.9
     - 19
     - -48.8 (``pick_1_q``), -43.5 (``pick_2_q``)
     - 0, 644, 2,158, 352
     - 23,058

The rounds keep about 45 ps of miss at placement, in the chains of
``BUFx2`` that synthesis put on the 65-load selects (an inverter and two
buffers of ten loads each in series, 231 ps on ``first_valid[1]``). The
setup repair ahead of the tree closes them but for one endpoint of the log,
which misses by 4.1 ps after the tree stage.

The new worst paths at placement are ports that reach the band through the
vertical channels. ``m_axis_tvalid`` (-512.7 ps) is gated by the reset
synchronizer at the south edge through a synthesis buffer that stands in
the band, so the net runs 190 um up and back down. ``repair_design`` placed
its long-wire buffers on the straight line over partition 4, and
legalization moved them about 65 um sideways into the channel (-296.0 ps
before legalization). The path from ``m_axis_tready`` into the log's
``release_select`` misses by 179.9 ps in the same way. With the placement
buffers kept, the same ports had missed by about 50 ps. The setup repair
ahead of the tree leaves ``m_axis_tvalid`` at -206.8 ps after the tree; it is
open.

One other trial was read and dropped, on views written from the
partition's placement before its tree stage existed: ``remove_buffers``
ahead of ``buffer_ports`` took synthesis's buffers away as well (1,673), and
the placement that followed spread the compare tree (40 um hops of 134 ps
each, -512.1 ps in ``pick_1_q``). Nothing of the RTL needed to change: the
log's structure closes once the buffering is right.

Tree insertion
--------------

Before any balancing the trunk already brought the farthest pair of pins to
598.4 ps on the global route (record 20: 283.4 ps). The clock path from the
port showed where:

.. code-block:: text

   base, 3_cts, capture clock of gen_partition[0] at SS (placement estimate):
     clk (in)                                   49.2 fF  199.5   95.0   1095.0
     clkbuf_0_clk/Y        BUFx12f  at 600, 249                    28.1   1123.1
     clkbuf_1_0_0_clk/Y    BUFx12f  at 565, 249                    29.6   1152.6
     _30821_/Y (the mux)   AO21x2   at 600, 1                      49.9   1202.5
     clock_root6901/Y      BUFx12f  100.1 fF                       27.2   1229.7
     clock_trunk_delay6911/Y  BUFx2                               131.1   1360.8
     clock_trunk_0_0 ... clock_trunk_0_north, gen_partition[0]/clk         1508.8

Three causes add up:

- The tree builder cloned the clock mux (``clone_1__30821_``), whose sinks
  stood in two clusters, the collector and one ``cfg_wr`` register by
  partition 2's pins. The port's net then had two sinks, and the builder
  buffered it in the band. The stage moves the mux back to the pin after the
  build, so the port's net ran about 250 um up to those buffers and back
  down (150 to 170 ps on the estimate, more on the global route, where that
  net has no wide rule).
- The builder balances its macro sinks, here the clock gates with their
  subtrees, against the registers. The AXI4-Lite gate's registers reach down
  to the pins (up to 1,331 ps), so it put 23 delay buffers ahead of the
  collector's gate tree and 25 ahead of its register tree (about 370 and
  445 ps at SS, ``delaybuf_93`` to ``delaybuf_140``). The stage then moves that gate
  onto a branch of its own, but the delay stayed, and the collector's
  registers came out at 941.5 ps. The balancing then delayed the whole trunk
  to meet them (``clock_trunk 1 delay cells added``).
- The root buffer drove the riser, the three trunk heads and the collector's
  subtrees at once (100 to 130 fF, 88 to 123 ps of slew).

The stage now builds with ``-delay_buffer_derate 0`` and balances the
collector itself. It turns the builder's clone of the mux into a buffer where
the clone stood, connects the mux straight to the port and removes the
builder's buffers between them (2 in the last run, 21 in an earlier one),
and removes the latency chains that the builder hung on the mux's output
(59 in the last run; in the run before, such a chain left the single
``cfg_wr`` register at 997 ps). The collector's
subtrees and the gates hang on a root buffer of their own at the top of the
riser (``clock_collector_root``), so the root buffer drives the riser alone,
and the collector's delay cells go ahead of that buffer. Delay cells ahead
of every subtree had stood by the first pin, about 290 um from the other,
and the first of them overshot by 586 ps.

One finding on the way: a register left directly on the root net took the
net off the clock wire estimate, so the trunk heads saw 1.8 ns of slew
(235 ps without that load, 320 ps with the register behind a buffer). Such
a register now gets a leaf buffer. A trial that kept the AXI4-Lite gate off
the core clock during the build avoided the builder's balancing too, but the
builder cloned the loose gate and the clone got no clock, so 33 registers
hung on one ``ICGx1`` at 821 ps of slew. A second build pass for the gate
stopped on ``CTS-0065``, so that approach was dropped.

.. code-block:: text

   trial_C, tree stage:
     clock: clone_1__30821_ replaced by a buffer on _30821_'s output, 58 unloaded buffers removed
     clock: 2 buffers removed between the clk port and the mux
     clock: 59 delay buffers of the builder removed from the mux's output
     clock: slot_0 at 250.4 ps by global_route, 3.9 over the placement estimate
     clock: collector registers at 388.6 ps, partition registers at 542.0 ps (pins plus 290.6)
     clock: clock_collector 3 delay cells added, 0 removed, -0.0 ps left
     clock: balanced, partitions in slot 0 at 245.2 ps, their registers at 535.8, the latest at 559.8
     clock: balanced, partitions in slot 2 at 251.6 ps, their registers at 542.2, the latest at 566.2
     clock: balanced, collector registers at 559.5 ps

.. list-table:: Tree stage at SS, balancing on the global route, timing on the placement estimate
   :header-rows: 1

   * - Figure
     - Base
     - Changed flow
   * - farthest pins before balancing
     - 598.4 ps
     - 250.4 ps
   * - partitions' clock pins, balanced
     - 655.3 to 669.7 ps
     - 245.2 to 251.6 ps
   * - partitions' registers (pins plus 290.6 ps), latest register
     - 945.9 to 960.3 ps, 984.3 ps
     - 535.8 to 542.2 ps, 566.2 ps
   * - collector's registers, balanced
     - 962.7 ps
     - 559.5 ps
   * - setup WNS, TNS
     - -81.8, -2,275.1
     - -204.4, -5,000.6
   * - hold (both corners)
     - -393.4
     - -228.2
   * - hold endpoints before repair
     - 3,533
     - 1,901
   * - hold insertions (``RSZ-0032``), cells named ``hold``
     - 2,282, 7,272
     - 498, 4,019
   * - cells
     - 32,098
     - 28,438

The insertion over both levels is now inside 600 ps on the partition's
latest register (566.2 ps), with the collector balanced 17.5 ps after the
partitions' mean. On the extracted partition of record 22 (257.2 ps from its
pin) the partitions' registers would sit about 33 ps earlier. The
collector's own registers spread from 344 to 562 ps at SS on the estimate.

Hold after the tree
-------------------

Hold repair ended on ``RSZ-0064`` (unable to repair all hold checks within
margin), with the worst at the AXI4-Lite inputs and outputs at FF
(-228.2 ps at ``write_strobe_full`` from ``s_axil_wstrb[3]``, -108.6 ps at
``s_axil_awready``), where the base run had -393.4 and -239.8 ps. These are
the ports that record 20 found mistimed in a session with both corners,
where the generated clock takes the slow corner's latency up to its gate;
they were not timed one corner a session here. The AXI4-Lite slave's
registers also miss setup from ``s_axil_aresetn`` by up to 194.9 ps (base
-59.0 ps). The scan inputs of the top's own flops keep hold misses of up to
-164 ps (``u_axil_slave``, ``u_collector.u_frames``), which record 20 traced
to the chain crossing the leaf clusters. The 3,533 hold endpoints of the
base run were 1,901 here, and the hold cells fell from 7,272 to 4,019
(2,282 and 498 insertions).

Global route
------------

The global route stage ran alone on the build's tree stage database
(``flow/stages/grt.tcl``, four threads on cores 8 to 11). The router ended
with no overflow (667,342 um of wire). Its repairs found 104 setup and 1,400
hold endpoints, and hold repair ended on ``RSZ-0064`` again, now at the
AXI4-Lite ready outputs' registers. The stage wrote ``4_1_grt.odb`` and then
stopped in the report of every mode on the shift constraints, as in
record 20:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 667342 um
   clock clk slow registers: 5961 pins, latency 346.9 to 586.1 ps, mean 564.2, spread 239.2
   clock clk slow macros: 6 pins, latency 241.1 to 251.0 ps, mean 247.4, spread 9.9
   stage 4_1_grt: wns -210.2 ps, tns -5698.0 ps, hold -94.4 ps, cells 31331, area 4954.6 um2, flops 6185, slvt 3019, utilization 74.0%
   timing 4_1_grt func: setup -205.2 ps, hold -94.4 ps, 7 slew and 0 capacitance violations
   Error: efe_top_shift.sdc, 36 scan_in[3] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

On the global route's wire the partitions' pins stand at 241.1 to 251.0 ps
at SS, so their latest register comes to about 566 ps on the views' file,
and the collector's registers average 564.2 ps. The database has 6,850 cells
named ``hold``.

Not run or not checked
----------------------

- The repair steps after the global route (``flow/efe_top/grt_repair.tcl``),
  detailed routing, finish and sign-off were not run, so ``GRT-0116`` in
  the slew step stays as record 20 left it. The mode report still stops on
  the shift constraints after ``func``.
- The setup misses after the tree stage (-204.4 ps) are open: the
  ``m_axis_tvalid`` path from the reset synchronizer through the channel,
  ``s_axil_aresetn`` into the AXI4-Lite registers, and ``bist_fail`` ports
  near -27 ps.
- Repair buffers that ``repair_design`` places over the partitions are
  still legalized into the channels; nothing keeps them on the nets' real
  path.
- The views come from the partition's tree stage on the placement
  estimate, and no finished partition or extraction was used.
- ``make signoff-function-top`` was not run, since no RTL changed.
