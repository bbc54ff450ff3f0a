Top: grid budget, trunk rule and the AXI4-Lite gate's branch
=============================================================

This record follows three of the top's open items of record 28 to their
causes and puts a fix for each into the flow (commits 5bbcef3 and dd6c8ec):
the static drop over the 1.4% share, the collector's hold misses at FF, and
the AXI4-Lite gate's clock slew with the shift hold misses behind it. The
grid was judged in a reduced analysis on the floorplan. The top was then
started again from its floorplan on record 27's partition views; that run
reached the detailed route and was stopped there, so no sign-off figure
here comes from the new flow.

Static drop by level
--------------------

The grid was analysed without the top's cells, their M1 and M2 rails and the
rails' via stacks: the floorplan's grid above M6 only, sign-off's layer
resistances (M6 0.38, M7 to M9 0.401 ohm a square; V6 and V7 8.2, V8 6.3 ohm
a cut), each partition at sign-off's 106.5 mW of record 28 and the bump pads'
M9 pins as the sources. On record 28's grid it read 1.816% on VDD and 2.154%
on VSS, against sign-off's 1.818% and 2.159% on the finished top, so the
top's own cells (5.85 mW) add almost nothing. Each level was then made ideal
in turn; the drop that a level removes is its share. The shares overlap,
since the levels are in series and in parallel, and do not add up.

.. list-table:: Worst drop at a partition's pins with one level ideal, record 28's grid (% of 0.70 V)
   :header-rows: 1

   * - Level made ideal
     - VDD
     - VSS
   * - none
     - 1.816
     - 2.154
   * - bump pads and M9
     - 1.333
     - 1.681
   * - V8
     - 1.688
     - 2.040
   * - M8
     - 0.312
     - 0.729
   * - V7
     - 1.747
     - 2.086
   * - M7
     - 0.893
     - 1.310
   * - V6
     - 1.732
     - 2.113
   * - partitions' M6 pins
     - 0.139
     - 0.175

M8 carried most of the drop. Each 16 um pad landed on three M8 straps of its
net (1.44 um wide, 0.28 ohm/um each), and the pad's current, about 14 mA at a
partition, ran sideways on those three straps to the M9 straps between the
pad columns and to the M7 straps. The vias are not the limit. M8 cannot be
made much denser: the deck wants 1 um between M8 edges that are both 1 um
long or more, so at a pair every 5 um a strap is at most 1.5 um wide. The
trials changed the grid at the levels that can grow:

.. list-table:: Grid trials in the reduced analysis (worst drop, %)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - record 28: M7 0.544 um, a pair every 10 um; M8 1.44 um; pads 16 um
     - 1.816
     - 2.154
   * - M7 pairs every 5 um
     - 1.660
     - 1.765
   * - M7 pairs every 5 um, 0.608 um
     - 1.638
     - 1.735
   * - M7 pairs every 5 um, M8 1.5 um
     - 1.643
     - 1.738
   * - pads' M9 strips run on 10 um past the pad
     - 1.470
     - 1.807
   * - pads' M9 strips run on 15 um past the pad
     - 1.422
     - 1.756
   * - strips 15 um on, M7 pairs every 5 um
     - 1.341
     - 1.486
   * - strips 15 um on, M7 pairs every 2.5 um over the whole core, 0.608 um
     - 1.185
     - 1.349
   * - strips 15 um on, M7 pairs every 2.5 um over the partitions
     - 1.269
     - 1.388
   * - the same, M8 1.5 um (chosen)
     - 1.240
     - 1.350

The pads' M9 strips now run on 15 um towards the next pad of their column
(4 um short of it), so that each pad feeds nine M8 straps of its net instead
of three; the pin stays the 16 um pad. M7 pairs stand every 2.5 um over the
partitions, from a grid of the partitions' own in place of the core's 10 um
pitch there, and M8 straps are 1.5 um wide. Over the cells the M7 pitch stays
10 um, since each M7 strap there takes a via stack down to the M2 rails
through the signal layers. M7 carried 476 um of the routed top's signals in
record 26, so the denser straps over the partitions cost no routing. With the
chosen grid ``make top-ir-levels`` reads:

.. code-block:: text

   VDD: 1.240% at the partitions' pins, 106.5 mW a partition
     bump pads and M9       0.410% (0.830% with it ideal)
     V8                     0.212% (1.028% with it ideal)
     M8                     1.041% (0.199% with it ideal)
     V7                     0.127% (1.113% with it ideal)
     M7                     0.441% (0.799% with it ideal)
     V6                     0.055% (1.185% with it ideal)
     partition pins (M6)    1.206% (0.034% with it ideal)
   VSS: 1.350% at the partitions' pins, 106.5 mW a partition
     bump pads and M9       0.445% (0.905% with it ideal)
     V8                     0.129% (1.222% with it ideal)
     M8                     1.078% (0.272% with it ideal)
     V7                     0.101% (1.250% with it ideal)
     M7                     0.444% (0.907% with it ideal)
     V6                     0.029% (1.321% with it ideal)
     partition pins (M6)    1.313% (0.037% with it ideal)

This is within the 1.4% share by 0.05 points on VSS, before the top's own
cells, so the margin is thin. The analysis puts most of the drop in the
partitions' M6 pins, which the partition's own analysis counts as well from
its M6 sources. The partition's analysis places its sources at the top's M7
crossings every 10 um; the crossings are now every 2.5 um, so that analysis
is the more pessimistic of the two.

The collector's hold at FF
--------------------------

Sign-off read hold -59.5 ps at FF in func (record 26) on paths from the
partitions' report outputs into the collector, where the flow's last FF
session on the global route had +10.0 ps. The same path was timed on record
26's databases with the FF libraries alone: the capture clock reached
``u_collector.data_q[314]`` at 367.2 ps on the global route's estimate and at
488.1 ps on sign-off's extraction. No cell on the clock path was sized or
moved after the global route. The difference lies on the trunk's nets:

.. list-table:: Capture clock at FF, global-route estimate against extraction (ps)
   :header-rows: 1

   * - Stage
     - Estimate
     - Extracted
   * - riser ``core_clk`` (247 um on M5), wire
     - 24.3
     - 53.7
   * - ``clock_collector_delay7300`` (slower input slew)
     - 73.9
     - 90.5
   * - ``clock_collector_root`` net (434 um), wire
     - 28.3
     - 116.3
   * - leaf tree to the register
     - 161.4
     - 150.4
   * - clock at ``data_q[314]/CLK``
     - 367.2
     - 488.1

The trunk's rule was 0.12 um on M4 and M5 and 0.16 um on M6 and M7, at
double spacing. The global route's estimate scales a wire's resistance by
the rule's width, while the kit's extraction rules have one width a layer and
extract the same wire at the minimum width's resistance: the collector's root
net read 2.07 kohm estimated and 13.5 kohm extracted, the riser 1.45 and 5.08
kohm. With the rule taken off the same routes the estimate put the capture
clock at 555.0 ps, since it also ignores the double spacing, which halves the
extracted capacitance. The trunk's far branch read 120 ps behind the near
ones extracted, where the estimate had them balanced. The trunk now keeps the
minimum width at double spacing, so that both read the same resistance, and
the placement estimate of clock wires after the tree uses M5's minimum-width
resistance with about 0.6 of its capacitance.

The AXI4-Lite gate and shift hold
---------------------------------

The AXI4-Lite gate's clock pin hung on the collector's root buffer by a bare
230 um wire (416.7 ps of slew at TT). The tree stage now repeats that branch
with a BUFx8 SLVT buffer every 80 um on the line from the root to the gate,
before the balancing measures the gate's latency. The shift hold misses at the
AXI4-Lite inputs (-98.8 ps at SS) had no step that could see them: the tree
and global-route sessions load both corners and therefore set the paths of
``axil_clk`` false, which left the ``shift`` step blind to them. Two steps
after the global route now repair hold in ``shift`` with one corner loaded,
SS and then FF. The electrical repair buffers nets longer than 150 um (was
250 um; ``wire7319`` was a 230 um hop at 479.8 ps) at a slew margin of 30%, and
setup keeps 15 ps of margin (was 5 ps), since the routed top lost 32 ps
against the last global route's session at the clock gate behind
``m_axis_tready``.

Run on the new flow
-------------------

``make top-final`` at eight threads started from the floorplan on record
27's partition views with these changes. The first start stopped in the tree
stage on EST-0104 after the branch's odb edits; the stage now estimates the
placement's parasitics again before it inserts the repeaters (dd6c8ec). The
second start's stage lines follow.

With the minimum-width trunk and a repeater at most 225 um apart, the tree
stage's global route put the far branch (to x = 150 um, 450 um from the clk
riser at x = 600 um) 196 ps behind the two near ones. The segments were cut
to 125 um (b05bfa4) and the stage started again; the far branch then read
129 ps behind, and the balancing delayed the near branches to it:

.. code-block:: text

   clock: slot_0 at 458.7 ps by global_route, 117.5 over the placement estimate
   clock: slot_1 at 329.9 ps by global_route, 64.3 over the placement estimate
   clock: slot_2 at 329.9 ps by global_route, 65.8 over the placement estimate
   clock: u_clock_gen.u_axil_gate.u_icg moved onto the collector's root behind 3 repeaters, 36 unloaded buffers removed
   clock: clock_trunk_1 5 delay cells added, 0 removed, -1.8 ps left
   clock: clock_trunk_2 5 delay cells added, 0 removed, -4.7 ps left
   clock: clock_collector 5 delay cells added, 0 removed, -1.5 ps left
   clock: clock_gate 0 delay cells added, 0 removed, -75.3 ps left
   clock: balanced, partitions in slot 0 at 439.8 ps, their registers at 698.7, the latest at 714.7
   clock: balanced, collector registers at 707.2 ps
   clock: balanced, registers behind u_clock_gen.u_axil_gate.u_icg at 782.5 ps
   stage 3_cts: wns -132.2 ps, tns -672.7 ps, hold 8.2 ps, cells 27642, area 4694.1 um2, flops 6185, slvt 2968, utilization 73.9%

These latencies are the global route's estimate, which reads the trunk's
double-spaced nets about twice as capacitive as the extraction, so they
overstate the insertion. They are still over the 600 ps budget: the clk riser
stands at the eastern vertical channel, 150 um from the die's centre, so the
western branch is three times as long as the others. The AXI4-Lite gate's
registers stand 75 ps behind the collector's, and the balancing can only add
delay. The setup repair reached -33.5 ps (the clock gate ``_30869_``'s enable
and ``scan_in[3]`` of partition 3), and the stage's 2,661 hold cells, against
1,981 in record 26, took it back to -132.2 ps; the steps after the global
route repair setup again.

The global route stage routed with no overflow and read, on its estimate:

.. code-block:: text

   global route: overflow 0
   clock clk slow registers: 5961 pins, latency 541.8 to 767.3 ps, mean 745.2, spread 225.6
   clock clk slow macros: 6 pins, latency 434.4 to 472.5 ps, mean 454.8, spread 38.1
   stage 4_1_grt: wns 14.5 ps, tns 0.0 ps, hold 10.0 ps, cells 28367, area 4758.6 um2, flops 6185, slvt 3016, utilization 73.9%
   timing 4_1_grt func SS: setup -83.7 ps, hold -134.1 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt func FF: setup 167.5 ps, hold -130.9 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt shift SS: setup 824.5 ps, hold 32.6 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt shift FF: setup 880.9 ps, hold 9.9 ps, 5 slew and 0 capacitance violations

The stage's own line times the design with both corners and the AXI4-Lite
paths false; the mode reports, one corner a session, include those paths,
which the steps after the stage repair. The seven steps then ran:

.. code-block:: text

   stage 4_1_grt_slew: wns -37.1 ps, tns -218.7 ps, hold 4.7 ps, cells 28401, area 4764.5 um2, ...
   stage 4_1_grt_shift: wns 821.6 ps, tns 0.0 ps, hold 10.1 ps, cells 28408, area 4765.1 um2, ...
   stage 4_1_grt_func: wns -50.4 ps, tns -195.0 ps, hold 10.0 ps, cells 28506, area 4771.6 um2, ...
   stage 4_1_grt_setup_slow: wns -13.4 ps, tns -13.4 ps, hold -167.5 ps, cells 28497, area 4769.7 um2, ...
   [INFO RSZ-0032] Inserted 464 hold buffers.
   stage 4_1_grt_hold_fast: wns 144.0 ps, tns 0.0 ps, hold 10.0 ps, cells 28961, area 4803.5 um2, ...
   stage 4_1_grt_shift_slow: wns 814.3 ps, tns 0.0 ps, hold 32.1 ps, cells 28961, area 4803.5 um2, ...
   stage 4_1_grt_shift_fast: wns 874.6 ps, tns 0.0 ps, hold 10.0 ps, cells 28961, area 4803.5 um2, ...

In ``shift`` with the AXI4-Lite paths timed, one corner a session, hold reads
+32.1 ps at SS and +10.0 ps at FF, and neither step added a cell: with the
gate's branch repeated, the AXI4-Lite registers are no longer late against
the scan clock's mean arrival, from which the shift constraints count their
inputs (record 26 read -98.8 ps there at sign-off). The ``setup_slow`` session
ends at -13.4 ps at one endpoint at SS, against -20.7 ps in record 26's last
session; its hold figure is the SS corner's before the FF step. The detailed
route started on the steps' database and was stopped unfinished after its
second iteration, when the work was handed in:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10663.
   [INFO DRT-0199]   Number of violations = 2587.

So no routed, extracted or sign-off figure of the new flow exists yet, and
whether the new grid shapes route clean is open.

.. list-table:: Top at the global route, record 26 against this run (ps)
   :header-rows: 1

   * - Figure
     - Record 26
     - This run
   * - tree stage, both corners: setup, hold; hold cells
     - -25.0, +5.4; 1,981
     - -132.2, +8.2; 2,661
   * - global route stage: overflow, setup, hold
     - 0, -5.2, +10.0
     - 0, +14.5, +10.0
   * - ``setup_slow`` (SS alone)
     - +0.3 (-20.7 routed again)
     - -13.4
   * - ``hold_fast`` (FF alone): hold, cells added
     - +10.0, 729
     - +10.0, 464
   * - shift hold with the AXI4-Lite paths, SS and FF alone
     - not timed (sign-off -98.8 and -92.3)
     - +32.1 and +10.0, no cells
   * - cells after the steps
     - 28,374
     - 28,961

Not run or not checked
----------------------

- The new grid has not been through a detailed route, DRC or sign-off's drop
  analysis. The M9 strips past the pads, the partitions' M7 grid and the
  1.5 um M8 straps are new shapes for the deck.
- No sign-off run has judged the new flow; the top's figures in the README
  remain record 26's and 28's.
- The estimate's capacitance on the trunk's double-spaced nets is still about
  twice the extracted one, so the tree stage's balancing reads those nets
  late.
- The flat insertion (729 ps against 600 in record 28) is not closed by
  these changes: the clk riser stands 150 um east of the die's centre, where
  the architecture puts the root, so the western branch sets the trunk's
  latency. A root at the centre of the band, with branches of equal length,
  was not tried.
