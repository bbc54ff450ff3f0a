Partition: rebuilt on the redesigned schedule, with a wide rule on the tree
===========================================================================

The partition was built again from the RTL of the schedule redesign, from
synthesis to the views, by ``make place``, ``make cts`` and ``make final`` at
eight threads, with the three views written one corner a session by
``flow/stages/views.tcl``. The flow is record 18's, with one change at the
global route, described below. Sign-off ran on the result with ``signoff run
signoff/efe_partition.toml -j 8 --record``.

Synthesis gave 76,216 cells (19,661.5 um2 with the macros); the floorplan
kept the frozen outline of 288 x 188 um, at 39.4% utilization after the
floorplan and 41.1% after routing, under the 47% that a later change may use.

Tree on the global route
------------------------

Record 18 found the registers 53 ps later and their spread 53 ps wider on the
global route's wire than on placement's. A global route of record 18's tree
alone, with no repair after it, gave the same figures (mean 345.8 ps, spread
87.8 ps at SS), so the repairs were not the cause. The guides of the long
nets below the clock gates showed it: ``clknet_0_decoder_clk``, 70 um across
the core's middle, had 34 guides on M2 and 32 on M3 against 15 on M4, though
the clock layers are M4 and M5. Its driver's stage took 54.5 ps on the global
route's wire against 23.6 ps on placement's.

The same route with a rule of twice the width and spacing on M4 and M5,
given to the 91 clock nets above the leaves, kept that net on M4 and M5 (30
and 10 guides) and gave a mean of 293.1 ps and a spread of 70.2 ps. The
global route stage now assigns that rule before it routes.

.. list-table:: Registers' clock arrival at SS (with the constraints' BUFx4 driver at ``clk``)
   :header-rows: 1

   * - Database
     - Mean
     - Spread
   * - record 18, 4_1_grt (stock width)
     - 345.8 ps
     - 87.8 ps
   * - record 18's tree, global route with the wide rule, no repair
     - 293.1 ps
     - 70.2 ps
   * - this run, 3_cts (placement's wire)
     - 292.3 ps
     - 28.7 ps
   * - this run, 4_1_grt (wide rule, after the repairs)
     - 292.5 ps
     - 34.0 ps

The views measure from the pin itself, with no driver, on the extracted
parasitics of the finished partition:

.. code-block:: text

   views: clock insertion at clk, 11935 registers: mean 257.2 ps, earliest 238.5 ps, latest 278.0 ps; 8 macro clock pins 216.1 to 269.8 ps
   views: clock insertion at clk, 11935 registers: mean 209.4 ps, earliest 192.7 ps, latest 229.5 ps; 8 macro clock pins 179.2 to 226.4 ps
   views: clock insertion at clk, 11935 registers: mean 185.4 ps, earliest 166.0 ps, latest 205.6 ps; 8 macro clock pins 160.4 to 204.8 ps

At SS the registers' mean is inside the 270 ps share and the latest register
is 8 ps over it. Every sink, the SRAM clock pins included, lies within
61.9 ps (216.1 to 278.0 ps), against about 60 ps.

Repairs and timing in the flow
------------------------------

The tree stage inserted 2,168 hold buffers and the global route stage 535,
2,703 in all against record 18's 3,794. After the global route's repairs
(386 slew violations found, 634 buffers) every mode read clean on the same
parasitics:

.. code-block:: text

   timing 4_1_grt func: setup 50.1 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
   timing 4_1_grt shift: setup 5755.7 ps, hold 10.4 ps, 0 slew and 0 capacitance violations
   timing 4_1_grt bist: setup 50.1 ps, hold 10.0 ps, 0 slew and 0 capacitance violations

The threshold-swap ECO read setup +12.8 ps on the extracted parasitics and
swapped nothing (``eco: end setup 12.8 ps, hold -8.0 ps, 0 cells swapped``).

Detailed route
--------------

Detailed routing took 60 iterations and about two hours on a loaded machine
(record 18 ended with no marker after seven) and left three markers, all on
the ``clk`` port's own net at the pin, which had taken the wide rule too:

.. code-block:: text

   violation type: Rect Only
   	srcs: net:clk
   	bbox = (144.0000, 0.0960) - (144.0240, 0.1440) on Layer M5

The stage now leaves the port's net at the stock rule (commit ee79692). That
change came after this run's global route, so this database was routed with
the rule on the port's net, and the next build will route the net again.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL efe_partition (not signed off): 21 passed; failed: routing, drc, clocks, electrical; open: ir, slack, goals

Clocks and electrical failed only on their pending rows, which had nothing
left under them: the clock slew at ``u_bist.check_even`` and the 678 slew
misses of record 15 are gone, and those rows were removed. Gate-level
simulation, LVS, equivalence, the RTL match, crossings, power, mutants
(28 of 30) and coverage (97.5% and 95.6%) passed.

.. list-table::
   :header-rows: 1

   * - Item
     - Record 15
     - This run
   * - Setup at SS
     - +10.5 ps
     - +12.8 ps
   * - Hold at FF
     - -1.8 ps, 1 endpoint
     - -8.0 ps, 23 endpoints (-34.0 ps in all)
   * - Slew over 320 ps at SS
     - 678 pins
     - 0
   * - Clock slew over 60 ps at TT
     - 1 pin (105.4 ps)
     - 0
   * - IR drop, VDD and VSS
     - 0.905%, 1.242%
     - 1.252%, 1.146%
   * - Routing and DRC markers judged
     - 0
     - 3 (routing), 114 (drc)
   * - Cells routed
     - 79,617
     - 81,600

The new misses have causes in the flow:

- Hold: the worst five are short hops, four of them scan-chain hops into
  ``SI``, that the flow repaired at a 10 ps margin on the global route and
  that extraction took below zero (the flow's own estimate on the extracted
  parasitics read the same -8.0 ps). No hold ECO on the routed database was
  run.
- DRC: 40 ``M4.W.3`` and 15 ``M5.W.3`` markers (a width may not be an even
  multiple of the minimum) sit on the tree's wide rule, which was twice the
  minimum width; the rule now takes three times (commit after this run). 59
  ``M6.W.2`` markers (at most 0.64 um) sit on the M6 straps, which record 18
  widened to 0.864 um. The grid budget has to be redone at a legal width,
  with a denser pitch to keep the conductance.
- IR drop: both nets' worst point is now ``clkbuf_1_1_0_memory_clk``, the
  memory branch's buffer beside the east column, as record 18's estimate
  found (0.903% and 0.886% there, with the cells' power 5% high), but
  sign-off reads it at 1.25% and 1.15%.

The top on these views
----------------------

The top was synthesized from the current RTL and taken through the tree stage
(``make top-cts TOP_THREADS=4``) on these views, with record 20's flow, to see
the balancing against the measured insertion. It is far from closure, and
nothing of it was routed:

.. code-block:: text

   stage 2_place: wns -322.3 ps, tns -57710.6 ps, hold -13.0 ps, cells 23257
   clock: balanced, partitions in slot 0 at 713.7 ps, their registers at 970.9, the latest at 991.7
   clock: balanced, collector registers at 962.8 ps
   stage 3_cts: wns -75.1 ps, tns -2892.7 ps, hold -392.2 ps, cells 32042

The placed top's worst paths lie inside the collector's error log, from
``first_valid`` through the first round's 60-bit stamp compare into
``pick_1_q`` and ``pick_3_q``, about 15 cells and a chain of placement repair
buffers long, with the log's logic spread along the band. The error log has
carried whole reports since the RTL change after record 16, and record 17's
trials used record 16's netlist, so these paths were not seen there. The
tree stage put the partitions' clock pins near 700 ps, against 291 to 304 ps
in record 20's run on record 16's views, so the insertion over both levels
is about 970 ps against 600. Neither cause was traced in this run.

Not run or not checked
----------------------

- No ECO on the routed database, for hold or anything else.
- The grid was not changed, so the M6 width and the drop stay open.
- The two changes to the wide rule after this run (the port's net, three
  times the width) have not been routed.
- The top was not routed, and ``make clock-insertion``, ``make flat-timing``
  and the other own checks were not run on this partition.
