Top: arrangement trial, grid, AXI4-Lite timing and repair after the global route
================================================================================

With six partitions the collector column stands between the second and third
cells of each row, and the western partitions' report and BIST buses run
about 600 um to it. Record 16 missed setup into the collector by 90.2 ps at
sign-off on exactly those paths. The floorplan section of the architecture
allows two arrangements, so both were tried. The partition was not rebuilt:
its views and GDS were copied from the main build, and the top's netlist of
record 16 with them (``synth.v``, ``synth.d``, ``synth_stat.txt``). The
netlist was then touched after every edit of ``flow/efe_top/setup.tcl``,
whose synthesis settings (logic budget, black box, clock gate size) did not
change. All OpenROAD runs used four threads.

Arrangements
------------

Column
  Record 16's database at the global route (commit ec4f429, eight threads),
  read again by ``flow/efe_top/arrangement.tcl``, which routes it globally
  once more and reports the paths from the partitions' output pins into the
  top's registers. OpenROAD 26Q2 offers no layer range for single nets in
  Tcl, so the promotion of the long buses to M6 and M7 was measured as a
  bound: ``PROMOTE=1`` gives every routed segment M7's resistance and
  capacitance, with the repeaters where the M2 to M5 routes had them.

Band
  ``flow/efe_top/floorplan.tcl`` with ``arrangement band``: die 900 x 500 um
  (450,000 um2), partition cells at x = 0, 300, 600 um and y = 0, 300 um, the
  band from y = 194 to 306 um. The AXI4-Lite pins sit within 40 um of the
  western vertical channel of the south row, every other pin and ``clk`` at
  the eastern one. The bump list is ``scripts/bumps.py --width 900 --height
  500`` (90 VDD and 90 VSS pads). The first trial (build/trial_band) let the
  top's logic spread over the whole band. It was stopped in the tree stage:
  the collector's registers spread over 900 um, and its own tree reached
  them at 554 ps at SS before any balancing, so balancing pushed the
  partitions' clock pins to 357 ps and the collector to 673 ps. The second
  run keeps the logic between the south row's outer channels
  (x = 300 to 600 um), "at the band's middle" as the architecture has it.

.. code-block:: text

   column, record 16 at the global route, arrangement.tcl:
     u_bist_seq.fail_q[28]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1359.9 1258.3  101.5 (MET)
     clock: slot_0 at 226.8 ps by global_route, -200.2 over the placement estimate
     [INFO GRT-0018] Total wirelength: 586020 um
   column, PROMOTE=1:
     u_collector.valid_q[3]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1340.4 1076.5  263.9 (MET)
   band, logic over the whole band (placement, then the tree stage):
     stage 2_place: wns -68.2 ps, tns -235.6 ps, hold 0.4 ps, cells 19796
     clock: slot_0 at 289.3 ps by global_route, -327.1 over the placement estimate
     clock: collector registers at 554.2 ps, partition registers at 539.4 ps (pins plus 254.4)
   band, logic between the outer channels:
     stage 2_place: wns -731.6 ps, tns -15589.2 ps, hold 3.7 ps, cells 21588
       (worst u_collector.u_error_log.pick_3_q, inside the collector)
     clock: slot_0 at 283.7 ps by global_route, -310.6 over the placement estimate
     clock: collector registers at 524.4 ps, partition registers at 592.6 ps (pins plus 313.0)

.. list-table:: Arrangement trial, SS
   :header-rows: 1

   * - Figure
     - Column (record 16)
     - Column, M7 bound
     - Band, whole band
     - Band, middle
   * - worst setup into the top's registers from a partition, global route
     - +101.5 ps (sign-off: -90.2 ps)
     - +263.9 ps
     - not reached
     - see below
   * - WNS after placement and repair
     - -171.8 ps
     -
     - -68.2 ps
     - -731.6 ps
   * - farthest partition clock pin before balancing
     - 226.8 ps
     -
     - 289.3 ps
     - 283.7 ps
   * - signal wire at the global route
     - 586,020 um
     -
     - not reached
     - see below
   * - die
     - 1000 x 400 um
     -
     - 900 x 500 um
     - 900 x 500 um

The band shortens the longest report path from about 600 um to about 350 um,
and placement with the logic over the whole band met setup within 68 ps
where the column missed by 172 ps. Its trunk is slower: the riser runs
250 um up a 12 um channel before the branches, and the farthest partition's
pin arrives 57 ps later than in the column (284 against 227 ps). With the
partition's tree at 230 to 338 ps behind its pin, the band leaves 622 ps of
flat insertion at SS against the 600 ps budget, the column 565 ps. The M7
bound of the column gains 162 ps on the same paths at the global route,
which would cover the 90 ps that sign-off found if the gain carried over to
the extracted routes, so the register stage in the report path was not
shown to be needed in the column either.

The flow's figures are now the band's, since the trial's first criterion is
setup into the collector and the column closes it only with a promotion
that this OpenROAD cannot apply to single nets. The column stays in the
scripts (``TOP_ARRANGEMENT=column``), at the cost of a few branches in
``floorplan.tcl`` and ``plan.tcl``. The band with its logic confined to the
middle left placement 732 ps short inside the collector's error log, where
the whole-band run had 68 ps; the cause was not traced before this record
was written.

Grid
----

``scripts/bumps.py`` pads and the M7 and M8 straps are as before; M7 keeps
its 10 um pitch and its offsets over the partitions (VDD at 4.0 um + 10 k in
partition coordinates, as the floorplan prints it). The grid gains M9 straps
between the pad columns, a VDD and VSS pair every 5 um, 1.5 um wide and 1 um
clear of the pads, each on a V8 array at every M8 strap of its net (107
straps a net, 21,048 crossings). The kit gives M8 and M9 no resistance, which
stopped ``check_power_grid`` with the new straps (``map::at``, and PSM-0069
for a strap beyond the ends of the M8 straps, which the script now leaves
out); ``flow/efe_top/layers.tcl`` gives them M7's 0.401 ohm a square.

.. code-block:: text

   old grid, band placed with the logic over the whole band (make top-ir, TOP_IR_STAGE=2_place):
     ir VDD: worst 25.04 mV (3.58%) at gen_partition\[2\].u_partition
     ir VSS: worst 35.88 mV (5.13%) at gen_partition\[4\].u_partition
     top cells: worst 18.6 mV on VDD, 17.4 mV on VSS

The old grid gives the band the same drop as the column had (3.62% and
5.17%), and every partition reads the same figure wherever it stands, so the
drop is mostly local to each partition's connection and not the spread over
the die. The analysis reports one voltage per partition at its centre, and
the drop at each level of the stack (bump, M9, M8, M7, partition pin) could
not be read from it: ``analyze_power_grid`` writes voltages for instance
pins only.

.. code-block:: text

   M9 straps added, band with the logic at the middle, placed (STAGE=2_place flow/efe_top/ir.tcl):
     ir VDD: worst 21.38 mV (3.05%) at gen_partition\[1\].u_partition
     ir VSS: worst 32.56 mV (4.65%) at gen_partition\[4\].u_partition
     top cells: worst 14.6 mV on VDD

.. list-table:: Static drop at TT, 0.70 V, partitions at 110.9 mW
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Share
   * - M7 and M8, pads on M9 (records 15 and 16, and this band)
     - 3.58%
     - 5.13%
     - 1.4%
   * - M9 straps added
     - 3.05%
     - 4.65%
     - 1.4%

The M9 straps cut the drop by about half a percent on each net, which is
what the spread over the die was worth. The remainder stands at every
partition alike, so it lies where the analysis puts each partition's current
into the grid, and the top's straps alone cannot bring it to 1.4%. How the
analysis distributes a hardened block's current over its M6 pins has not
been established; the V6 arrays (0.34 x 0.08 um cut pitch, 986 crossings a
partition and net) are the next level to size once it is.

AXI4-Lite and shift
-------------------

The AXI4-Lite ports are now timed with ``-clock axil_clk_out``. OpenSTA then
counts every delay from the forwarded clock's propagated arrival at its port
(372.7 ps at FF on record 16's route), which stands within 1 ps of the
AXI4-Lite registers' own arrival (373.5 ps). In a session with both corners
loaded, however, a generated clock's arrival is taken from the slow corner
for late and from the fast one for early paths, and the flow's timer read
-228 ps of hold at ``s_axil_wdata[25]`` where a single corner reads about
-24 ps (after derates). The flow's hold repair therefore sees a pessimistic
figure at these inputs; sign-off's sessions have one corner each.

``flow/efe_top/grt_repair.tcl`` runs after the global route stage, one mode a
session: one tie cell per load and ``repair_design`` with the mode pins free
(``set_max_fanout 16`` now bounds placement's repair too), hold against the
``shift`` constraints, then setup and hold in ``func`` as in the stage. The
hold margin is 20 ps, since record 16 lost 21 ps of hold between the global
route and sign-off at ``u_command.cfg_wr[5]``.

Clock
-----

The collector is balanced to the partition's measured mean of 313 ps behind
its clock pin (``partition_clock_mean_ps``), in place of the view's
midpoint of 254 ps. The collector's leaf clusters take at most 12 sinks over
30 um.
In the band the balancing ended as follows (placement estimate with the
global route's offsets, SS):

.. code-block:: text

   clock: balanced, partitions in slot 0 at 281.5 ps, their registers at 594.5
   clock: balanced, partitions in slot 1 at 293.6 ps, their registers at 606.6
   clock: balanced, partitions in slot 2 at 293.7 ps, their registers at 606.7
   clock: balanced, collector registers at 637.9 ps

With the partition's latest register 338 ps behind its pin, that is about
632 ps of insertion over both levels, over the 600 ps budget, and the
collector lands 31 ps behind the partitions' mean. The trunk's riser is the
first place to look: it is 57 ps slower than the column's.

Not run or not checked
----------------------

- Detailed route, finish and sign-off were not run on the band.
- The drop per level of the stack was not measured; the drop stays over the
  1.4% share on both nets.
- The band's tree stage ended far from record 16 (``stage 3_cts: wns
  -1027.4 ps, tns -78026.8 ps, hold -836.6 ps, cells 35334``, against -28.0,
  -43.1 and 28,185): hold repair found 4,294 endpoints and inserted 12,442
  buffers (RSZ-0046, RSZ-0032), which takes the top over its 34,000 cells.
  Two causes stand out in the log and were not separated: the collector now
  sits 59 ps later against the partitions than the partition's view (whose
  arcs still carry the 254 ps tree) tells the timer, and the placement
  estimate puts the band's riser 200 to 310 ps late (``slot_0 at 283.7 ps by
  global_route, -310.6 over the placement estimate``). The 313 ps target
  should wait for the partition's new view, whose arcs carry the same tree.
- The global route and the repair steps after it had not ended when this
  record was written, so setup, hold in shift, slew and clock slew of the
  band at the global route are not in it.
- The column with promoted buses was measured as a bound, not routed.
- The cause of the middle band's placement result was not traced.
