Top: first pass to GDS, its sign-off run and the own checks
===========================================================

The top was built with ``make top-final`` (six threads) from the partition's
views of record 13, then ``signoff run signoff/efe_top.toml -j 10 --record``
was started on the result, beside the project's own checks. This pass was
closed while that run was in its DRC step (278 of 800 windows after
about 35 minutes), so the run has no final report and wrote no row to
``runs/signoff.csv``. The figures below come from its printed summary lines
and from the report files in its folder; the items of a failed check are
named only in the final report, which was not reached.

Floorplan: die 1000 x 400 um, six partitions of 288 x 188 um at (6, 206),
(306, 206) and (706.032, 206) in R0 and at y = 6 in R180, the collector
column between x = 594 and 706 um, 80 VDD and 80 VSS bump pads on M9.

Flow changes found by the trials of this pass
---------------------------------------------

- The tree builder had moved the scan clock mux 122 um up the column, to its
  sinks' centroid; it is now put back at the pin after the tree (collector
  registers from 457 to 310 ps at SS in a trial).
- Only the last of the collector tree's two root subtrees was delayed when
  balancing, which left 1,371 registers at 310 ps and 3,725 at 620 ps; all
  of them are now delayed together.
- The placement repair's ``dont_touch`` on the clock gates stopped the top
  (RSZ-3006 on ``test_mode``) and was removed.
- Setup is repaired once on ideal clocks before the tree (the collector's
  logic was up to 700 ps short after placement).
- Yosys refused the finished netlist, since a trunk buffer and its net, and
  numbered delay cells and their nets, shared names; ``flow/efe_top/names.tcl``
  renames those nets (20) and extracts again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (flow)
     - Hold (flow)
     - Cells
   * - 1_floorplan
     - +162.9 ps
     - -10.1 ps
     - 18,892
   * - 2_place
     - -146.6 ps
     - -9.2 ps
     - 21,928
   * - 3_cts
     - -183.4 ps
     - -179.9 ps (6,308 hold buffers)
     - 29,575
   * - 4_1_grt
     - -173.2 ps
     - -174.4 ps (265 more)
     - 29,844
   * - 4_2_route
     - -25.9 ps
     - -165.2 ps
     - 29,844
   * - final, after 17 swaps to SLVT
     - -58.0 ps (``func`` and ``bist`` together)
     - -169.3 ps
     - 29,844

Global route had no overflow; detailed routing ended with no marker after
45 minutes (328,413 vias). On the global route's parasitics at SS the
partitions' clock pins sat at 204 to 224 ps (trunk share 280 ps) and the
balancing put the partitions' registers (pins plus 254 ps from the
partition's view) and the collector's registers at about 465 ps.

Sign-off, as far as it ran
--------------------------

Printed summary lines::

    PASS  lock, design, bench, coverage, mutants, exceptions, constrained, sdc
    FAIL  antenna 0 of 1, size 2 of 3, placement 4 of 5, crossings 6 of 7, parasitics 3 of 4,
          grid 7 of 8, corners 14 of 15, macros 7 of 8, gatesim 24 of 25, power 3 of 4,
          routing 6 of 7, lvs 7 of 8
    OPEN  structure 4 of 6, equiv 5 of 6, electrical 9 of 19, slack 34 of 54, clocks 18 of 21,
          ir 0 of 2, rtl 4 of 6

Each check under FAIL had a pending row written before the top was routed
and one failed item, which may be that row alone; this was not confirmed.
From the report files:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup -100.3 ps at SS (``gen_partition[5]`` to ``scan_out[3]``), -70.0 ps into ``u_collector.data_q[19]``; hold -128.2 ps at SS in ``shift`` (``scan_clk`` to ``axil_clk_out``), -36.1 ps at FF in ``func`` (``scan_in[1]`` to a scan input)
   * - electrical
     - 326 pins over 320 ps of slew at SS, worst 3.62 ns at ``_29318_/A``
   * - ir
     - 3.62% on VDD, 5.17% on VSS (limit 1.9%)
   * - equiv, rtl
     - partition 0's ``scan_in`` pins differ: the top's flops feed them ahead of the partition's chains; rtl also leaves the two ``write_full`` registers of the histograms undecided

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - pass: partition chains of 2,884 to 2,885 flops; top chains of 18,633 to 18,639 flops through the six partitions
   * - ``four-state``
     - pass: no unknown control output 407 cycles after reset
   * - ``clock-insertion``
     - fail: flat 702 ps at SS (600), skew 275 to 306 ps (100); partition alone 338 ps and 108 ps; top alone 470 ps and 42 ps
   * - ``slvt-share``
     - pass: 9.5% of 507,546 cells
   * - ``utilization``
     - pass: partition 40.7%
   * - ``idle-power``
     - pass: 15.6 mW idle over 457.8 mW peak, 3.4% (estimate)
   * - ``flat-timing``
     - fail: setup -63 ps at SS in ``func`` and ``bist`` (25 endpoints); hold -95 ps at FF in ``func`` and ``bist`` (72 endpoints), -20 ps at SS, -1 ps at FF in ``shift``

The flat skew appears, by reasoning not yet checked, to come from the
partition's registers sitting after its own 338 ps tree while the balancing aimed at the partition view's 254 ps mean of
its shortest and longest clock paths. The picture ``runs/efe_top_layout.png``
(``make top-image``) shows this run's routed top.
