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
