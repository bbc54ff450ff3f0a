Top: the AXI4-Lite registers balanced on the routed database (fourth attempt), and a trial of the whole clock
==============================================================================================================

Record 31 left the top open on the AXI4-Lite clock's port skew (137.1 ps at
SS against 100 ps, sign-off) and the flat clock insertion over both levels
(800 ps at SS against 600 ps, skew 395, 323 and 286 ps at SS, TT and FF
against 100 ps, ``make clock-insertion``). This record reads the top's clock
tree on record 31's finished database, judges a balance of every group of
the tree as a trial, and adds to the routed ECO a step that balances the
AXI4-Lite registers (commit 5056987). The ECO ran again from record 31's
clock step (``build/efe_top/4_3_eco_clk.odb``, on record 30's routed
database and record 27's partition views), then the finish and a recorded
sign-off run. That run met the port skew in every mode and corner, but
found two clock pins over the slew limit at the end of the gate's rerouted
south wire, and was stopped. The flow change was reverted, and the build
holds record 31's databases again; the change is kept as run in
``runs/32_clock_whatif/flow.patch``. The same step with a repeater on that
wire, run in a build folder of its own, passed sign-off's timing group
(``runs/32_clock_whatif/flow_repeater.patch``). The partition is record
27's, not built again.

The tree on record 31's database
--------------------------------

``runs/32_clock_whatif/tree.tcl`` walked the tree from the ``clk`` port on
the finished database and sign-off's extraction, one corner a session. Late
rising arrivals (ps):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Point
     - SS
     - FF
   * - root buffer's output at the pin
     - 45.3
     - 26.9
   * - heads of the trunk branches (top of the riser)
     - 98.1
     - 81.3
   * - far branch's leaves (partitions 0 and 3), behind its four repeaters
     - 315.7
     - 249.0
   * - near branches' leaves (partitions 1, 2, 4 and 5), behind five delay cells and four repeaters
     - 380.5 and 382.6
     - 252.8 and 249.0
   * - the collector's root, behind an ``HB4xp67`` and four ``BUFx2`` delay cells (134 ps at SS for the ``HB4xp67`` alone)
     - 357.4
     - 223.8
   * - the AXI4-Lite gate's clock input, behind three feed repeaters from the collector's root
     - 496.1
     - 323.9

Three causes stand behind the flat figures:

- The trunk is balanced at FF and not at SS. The near branches' delay
  cells are RVT cells, whose delay at FF is half that at SS, while the far
  branch is wire: the near branches reach their partitions 65 ps after the
  far one at SS and within 4 ps of it at FF. The tree stage balanced on its
  global route's estimate, which read the far branch about 140 ps later than
  extraction does. On its own this spreads the partitions' registers over
  108 ps at SS (490 to 598 ps in the flat view).
- ``u_command.cfg_wr[2]`` hangs on a branch of the collector's root of its
  own (``clkbuf_regs_1_clk``, 144 um away), which skips the four delay
  buffers ahead of the collector's main branch: 203.7 ps ahead of the
  collector's mean at SS. It is the earliest sink of the flat view.
- The AXI4-Lite gate hangs on the collector's root, behind all of its
  delay cells, and then clocks its band registers about 97 ps after its
  output and its registers at the pins on the south edge about 280 ps after
  it: 603.5 to 800.3 ps at SS against the collector's mean of 609.1 ps.

Trial: every group balanced at SS
---------------------------------

The first form of the new step (``runs/32_clock_whatif/balance_all.tcl``)
balanced every group at SS on record 31's finished database with nothing
routed: the near trunk branches to the far one (three delay cells out of
each), the collector to the partitions' registers (two out), the
``cfg_wr[2]`` branch to the collector (five in), and the AXI4-Lite gate's
feed onto the riser ahead of the collector's delay cells with its branches
evened and delay ahead of the feed to the collector's mean. Read by
``runs/32_clock_whatif/check.tcl`` on the same extraction (the trial's new
nets carry none), with the partition's tree from its views:

.. list-table:: Trial on record 31's database, mean of early and late arrival (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - SS
     - FF
   * - partitions' clock pins
     - 298.4 to 310.1
     - 210.2 to 245.9
   * - partitions' registers and SRAM clocks (pins plus the views' tree)
     - 514 to 585
     - 369 to 453
   * - top's own registers
     - 545.5 to 590.4
     - 330.5 to 397.8
   * - AXI4-Lite registers
     - 570.6 to 614.4
     - 310.1 to 400.4
   * - spread over both levels
     - 100
     - 143
   * - setup, hold
     - -24.6, -11.5
     - +124.6, -77.1 (82 endpoints)

Aligned at SS, the groups part again at FF: every top group is made of cells
(a delay or clock buffer's delay at FF is 0.50 to 0.62 of its delay at SS in
the walk above), while the partitions' registers sit behind the trunk's wire
and the partition's own tree (0.79 for the far trunk branch, 0.72 for the
partition's tree in its views). At FF the top's registers' mean stands 34 ps
and the AXI4-Lite registers' mean 80 ps ahead of the partitions' registers'
mean, and the insertion at SS stays at 614 ps. A balance of delay cells at one corner holds the skew at no
other. Moving the feed ahead of all the collector's delay cells also
shortened the clock path that the collector's launch and the AXI4-Lite
capture share, so sign-off's reconvergence credit on
``u_collector.u_hist_err.filled[21]`` into ``u_axil_slave.rdata_q[18]`` fell
to 7.2 ps and setup to -24.6 ps. The flow keeps only the AXI4-Lite part of
the step, with the feed moved to a nearer tap.

The step
--------

The patch's ``flow/efe_top/eco_balance.tcl`` runs as step ``balance`` of
``flow/efe_top/eco_hold.tcl``, after the clock step, at SS alone in func on
the clock step's extraction:

1. the tree builder's delay buffers behind the gate that stand within 10 um
   of their driver go (ten of them, stacked on the south's ungated registers
   and on the gate's own output);
2. each branch of the gate's output is delayed to the latest branch
   (``clkbuf_0_clonenet_1_net78``, the synthesis gates at the south edge) by
   SLVT ``BUFx8``, ``BUFx4`` and ``BUFx2`` cells ahead of it, with the
   tree stage's ``close_clock_gap``;
3. the gate's first feed repeater moves onto the net after the collector's
   first delay cell, behind a ``BUFx4`` tap buffer, the nearest tap up the
   chain that leaves the gate's registers no earlier than the collector's.

The hold steps then count misses at SS as well as at FF, in func and in
shift (``hold_func_slow``, ``hold_shift_slow``), since the step moves the
AXI4-Lite registers against the core clock's and sign-off checks hold at
every corner.

The step ran four times, each run read on its own extraction with
``runs/32_clock_whatif/stage_check.tcl``:

.. list-table:: The balance step's runs, extracted, mean of early and late arrival at SS (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - AXI4-Lite registers
     - Collector's registers
     - Hold SS, FF
   * - record 31's clock step, before the balance
     - 604.1 to 801.0
     - 608.3
     - +15.2, -12.8
   * - feed on the first delay cell's output, no tap buffer; ``HB4xp67`` delay cells
     - 725.2 to 913.4
     - 728.8
     - -116.5, -71.7
   * - tap buffer; ``HB4xp67`` delay cells
     - 652.4 to 867.6
     - 615.6
     - -124.0, -77.1
   * - tap buffer; SLVT buffers
     - 662.9 to 803.0
     - 615.6
     - -58.0, -61.3
   * - tap buffer; SLVT buffers; the dropped wire added back (this record)
     - 661.4 to 716.4
     - 615.6
     - -30.3, -32.4

The first run hung the feed's 65 um wire on the ``HB4xp67`` delay cell
itself, whose delay at SS rose from 124 to 212 ps (output slew 222 ps) and
took the whole collector 120 ps later; it was stopped in its fix step. The
second put the branch delay cells, ``HB4xp67`` among them, where the
branch roots stood, and the one at the end of the south's 230 um wire took
186 ps once routed, on the slow edge at the end of that wire. In
the third the twelve registers behind ``delaybuf_4_clk`` still landed about
50 ps late: a new delay cell takes the branch root's place on the gate's
net, its input has no parasitics until the step routes, and the wire from
the gate to that point (117 ps at SS) dropped out of the reading. The
step's measure now adds back the drop at the head of each chain from the
root's arrival before any change.

The routed ECO and the finish
-----------------------------

``make top-final TOP_THREADS=8`` would run the ECO's steps from
``extract``; ``extract`` and ``clock`` take the same inputs as in record 31,
so their databases were kept and the steps from ``balance`` on were run one
by one with the commands of ``flow/efe_top/rules.mk`` at eight threads, and
``make top-final`` then finished the block. The steps' lines:

.. code-block:: text

   eco_balance: before, AXI4-Lite registers at 663.8 ps (604.1 to 801.0), the collector's at 608.3
   eco_balance: 10 stacked delay buffers of the tree builder taken out behind the gate
   eco_balance: AXI4-Lite branch clkbuf_regs_3_axil_clk/A, 119 registers at 591.8 ps, 159.4 ahead of the latest
   clock: clock_axil_branch 8 delay cells added, 0 removed, -1.2 ps left
   eco_balance: AXI4-Lite branch clkbuf_0_clonenet_1_net78/A, 61 registers at 751.2 ps, 0.0 ahead of the latest
   eco_balance: AXI4-Lite branch delaybuf_4_clk/A, 12 registers at 706.0 ps, 45.2 ahead of the latest
   clock: clock_axil_branch 2 delay cells added, 0 removed, 6.6 ps left
   eco_balance: AXI4-Lite branch clkbuf_0_net78/A, 32 registers at 626.2 ps, 125.0 ahead of the latest
   clock: clock_axil_branch 6 delay cells added, 0 removed, 4.9 ps left
   eco_balance: the gate's feed clock_gate_feed_u_clock_gen.u_axil_gate.u_icg_17828 moved behind clock_axil_tap on clock_collector_delay7842_net, registers expected at 648.6 ps against the collector's 608.3
   eco_balance: extracted, AXI4-Lite registers at 674.5 ps (661.4 to 716.4), the collector's at 615.6
   eco_balance: balance, 17 cells added, 0 router markers, setup -17.3 ps at SS
   eco_hold: hold_func, 64 endpoints, 139 buffers, hold 5.1 ps after them
   eco_hold: hold_shift, 1 endpoints, 2 buffers, hold 6.6 ps after them
   eco_hold: hold_func_slow, 34 endpoints, 39 buffers, hold 5.1 ps after them
   eco_hold: hold_shift_slow, 0 endpoints, 0 buffers, hold 30.7 ps after them
   eco_hold: 139 buffers on 64 endpoints, 0 short of their count for setup; setup -17.3 ps at SS
   eco_hold: end at SS setup -17.9 ps, hold 14.3 ps, 139 buffers, 0 router markers
   eco_hold: check_func func at fast, start setup 124.4 ps, hold 3.9 ps
   eco_hold: check_shift shift at fast, start setup 921.5 ps, hold 7.2 ps
   eco: round 0 swapped 7 cells to SLVT, setup 12.0 ps, hold 14.3 ps
   eco_hold: check_func on final at FF, setup 129.1 ps, hold 3.9 ps
   eco_hold: check_shift on final at FF, setup 921.5 ps, hold 7.2 ps

The balance step took 15 minutes (most of it the incremental detailed
route, which converged to no marker), the hold steps under half a minute
each, and the fix step 31 minutes, its full detailed route again ending
with no marker. The extracted AXI4-Lite registers stand 55 ps apart at SS
(76 ps at FF, 430.5 to 506.8 ps), 59 ps after the collector's mean at SS. The
hold misses that the balance made were repaired by 139 buffers, where
record 31 needed 12; the worst at FF were scan inputs of AXI4-Lite
registers (``u_axil_slave.hold[2]`` -32.4 ps). The block has 29,107 cells (28,973 in record 31).

Sign-off
--------

``signoff run signoff/efe_top.toml -j 12 --record`` started at 06:24 on
this top, with the pending rows of record 31. By 06:48 it had passed 22
checks, slack among them (54 of 54 items), and failed two:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 281 s
           fail slew/func/SS: 2 pins over; worst clock_axil_branch_delay11935/A 0.4699 ns (at most 0.32), clkbuf_0_clonenet_1_net78/A 0.4695 ns (at most 0.32)
           fail slew/func/TT: 2 pins over; worst clock_axil_branch_delay11935/A 0.4554 ns (at most 0.32), clkbuf_0_clonenet_1_net78/A 0.455 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst clock_axil_branch_delay11935/A 0.4512 ns (at most 0.32), clkbuf_0_clonenet_1_net78/A 0.4507 ns (at most 0.32)
           (the same in shift and bist)
   PASS  slack        54 of 54 items passed, 284 s
   FAIL  clocks       21 of 22 items passed, 629 s
           fail pending/*: nothing fails under the pending row efe_top:clocks: remove the row
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 1320 s

Every port skew item of ``axil_clk`` passed, in func and bist at SS, TT and
FF; the clocks check failed only on the pending row that still stood for
it. The two pins over the slew limit are the loads at the south end of the
AXI4-Lite gate's output net, ``net78``, a 230 um wire without a repeater:
the first new delay cell of the ``delaybuf_4_clk`` branch and the root of
the synthesis gates' branch. The balance step changed that net's loads, so
its wire was routed again on a new global route; record 31's sign-off had
passed the same net's slew on its original route. The layers of the two
routes were not compared. The run was stopped at 06:48, before DRC, IR and
routing, since its verdict could no longer be OPEN and a second run would
not have ended within the session.

The fix that follows is a repeater on the gate's south wire, put in ahead of
the branch balance, so that the balance measures the branches behind it.

Trial: a repeater on the gate's south wire
------------------------------------------

``runs/32_clock_whatif/flow_repeater.patch`` is ``flow.patch`` with one
change more: the clock step gives the loads of a generated clock's gate that
stand over 100 um from it a ``BUFx12f_ASAP7_75t_SL`` repeater half way to
their centroid. It ran in a separate checkout and build folder (the
repository's own build keeps record 31's databases), from the same routed
database, through every ECO step, the finish, the threshold swap, the names
step and the GDS, with the commands of ``flow/efe_top/rules.mk`` at eight
threads:

.. code-block:: text

   eco_hold: clock repeater clock_gate_repeat_1 at (336.9, 136.4) um for 2 loads of u_clock_gen.u_axil_gate.u_icg over 100 um from it
   eco_hold: clock, 6 cells moved, 0 router markers, worst register clock slew 50.9 ps at TT (gen_partition[4].u_partition/clk)
   eco_balance: before, AXI4-Lite registers at 650.8 ps (600.7 to 774.5), the collector's at 608.3
   eco_balance: AXI4-Lite branch clkbuf_regs_3_axil_clk/A, 119 registers at 588.8 ps, 125.4 ahead of the latest
   eco_balance: AXI4-Lite branch clock_gate_repeat_1/A, 73 registers at 714.1 ps, 0.0 ahead of the latest
   eco_balance: AXI4-Lite branch clkbuf_0_net78/A, 32 registers at 616.6 ps, 97.5 ahead of the latest
   eco_balance: the gate's feed clock_gate_feed_u_clock_gen.u_axil_gate.u_icg_17828 moved behind clock_axil_tap on clock_collector_delay7842_net, registers expected at 617.1 ps against the collector's 608.3
   eco_balance: extracted, AXI4-Lite registers at 621.2 ps (582.3 to 655.0), the collector's at 615.6
   eco_balance: balance, 12 cells added, 0 router markers, setup -17.3 ps at SS
   eco_hold: hold_func, 21 endpoints, 23 buffers, hold 5.2 ps after them
   eco_hold: hold_shift, 1 endpoints, 2 buffers, hold 6.6 ps after them
   eco_hold: hold_func_slow, 2 endpoints, 2 buffers, hold 5.4 ps after them
   eco_hold: hold_shift_slow, 0 endpoints, 0 buffers, hold 30.7 ps after them
   eco_hold: end at SS setup -12.2 ps, hold 15.7 ps, 23 buffers, 0 router markers
   eco_hold: check_func func at fast, start setup 123.6 ps, hold 3.6 ps
   eco_hold: check_shift shift at fast, start setup 921.5 ps, hold 6.9 ps
   eco: round 0 swapped 19 cells to SLVT, setup 11.0 ps, hold 15.7 ps

With the repeater the AXI4-Lite registers stand 73 ps apart at SS and their
mean 5.6 ps after the collector's, and the balance costs 23 hold buffers
where the run without it needed 139. The block has 28,987 cells.

``signoff run signoff/efe_top.toml -j 8 --only timing`` with an output
folder of its own then read this top (three and a half minutes):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 131 s
   PASS  slack        54 of 54 items passed, 131 s
   PASS  corners      14 of 14 items passed, 131 s
   FAIL  clocks       21 of 22 items passed, 212 s
           fail pending/*: nothing fails under the pending row efe_top:clocks: remove the row
   PASS  constrained  26 of 26 items passed, 212 s
   PASS  sdc          30 of 30 items passed, 212 s
   PASS  exceptions   3 of 3 items passed, 212 s
   SIGNOFF FAIL efe_top (not signed off): 7 passed; failed: clocks; not run: lock, design, bench, ...

Every port skew item passed, the AXI4-Lite clock's in func and bist at SS,
TT and FF among them, and so did the slew: setup +11.0 ps at SS, hold
+3.6 ps at FF (+15.7 ps at SS, +9.6 ps at TT), clock slew 43.5 ps at TT. The
mean arrival of ``axil_clk``'s registers is 624.4 ps at SS against 615.6 ps
for ``clk``'s (488.9 and 478.2 ps at TT, 411.5 and 397.8 ps at FF). The
clocks check failed only on the pending row that still stands for the port
skew. This top has not had a whole sign-off run: the change stays a patch
until one runs on it, which with the release run takes longer than was left
in this session.

Own checks on this top
----------------------

Beside the sign-off run, on this record's final netlist (record 27's
partition):

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Target
     - Result
     - Figure
   * - ``scan-shift``
     - pass
     - partition chains of 2,983 (inverting) and 2,984 flops, top chains of 19,444 to 19,451 flops, each shifts a 19,707-bit pattern out after exactly its length
   * - ``four-state``
     - pass
     - RTL and both final netlists, both divider values: no unknown control output after 407 and 408 cycles, every ``axil_clk_out`` period 2.0 ns
   * - ``slvt-share``
     - pass
     - 6.8% of 521,455 cells (partition 6.6%, top 10.6%) against 32%

Flat timing, clock insertion, BIST on the netlists, idle power and the drop
at 1.25 times peak were not run on this top.

What stands
-----------

The repository's flow is record 31's again, and so are the recorded
sign-off (``runs/signoff.csv``), the release run and the own checks' figures.
The AXI4-Lite port skew stays open at 137.1 ps at SS (record 31): the first
form of this step met it and broke the slew of the wire it rerouted, and the
form with the repeater met both in sign-off's timing group, but has had no
whole sign-off run. The
clock insertion stays open with the causes read above; the trial shows that
no balance of delay cells at one corner holds the skew over both levels at
all three.

Not run or not checked
----------------------

- The trial with the repeater ran only sign-off's timing group, in a
  build folder of its own; DRC, LVS, IR, routing and the bench were not run
  on it, and none of the own checks.
- The recorded sign-off run was stopped before DRC, IR and routing; it wrote
  no record, and ``runs/signoff.csv`` keeps record 31's figures.
- ``make top-final`` would have run the ECO from its ``extract`` step; the
  steps ``extract`` and ``clock`` were not run again, since their inputs are
  record 31's and their databases were kept.
- The trial of every group balanced at SS routed nothing, and its new nets
  had no parasitics; its figures rank the change and do not stand for a
  routed result.
- The layers on which the two routes of ``net78`` ran were not compared.
- The partition was not built again.
