First routed partition and its sign-off run
===========================================

The partition of record 10 was taken through global route, detailed route,
fill, GDS and views, and ``signoff run signoff/efe_partition.toml`` ran in
full on the result (28 minutes on six jobs).

Routing
-------

Global route (M2 to M5, clock on M4 and M5, capacity adjustments 0.5, 0.3,
0.25 and 0.25) ended with no overflow. M5 carried 10.9% of its capacity, the
lowest of the four layers::

    M2              765828        354129           46.24%             0 /  0 /  0
    M3             1433155        486674           33.96%             0 /  0 /  0
    M4             1186852        521686           43.96%             0 /  0 /  0
    M5             1159440        126520           10.91%             0 /  0 /  0
    Total          4545275       1489009           32.76%             0 /  0 /  0

On the global route's parasitics the clock tree's latency rose from a mean of
287 ps to 324 ps at SS and its spread from 38 to 80 ps, and hold repair added
1,036 buffers. The first detailed route stopped after two minutes::

    [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 143640 0 ) ( 147630 3990 ).

The clock pin had been placed at the exact centre of the south edge, 12 nm off
the M5 track grid (48 nm pitch, 12 nm offset). The floorplan script now snaps
it onto a track. For this run the pin of the global-routed database was moved
by 12 nm with a one-off command, and a rebuild from the committed scripts
places it there from the floorplan on. The second detailed route took 22.5
minutes on eight threads and ended clean: 22,624 markers after the first
iteration, 0 after the sixth, 871 mm of wire and 887,062 vias.

A timing repair on the routed database was tried three ways and dropped from
the flow. Extraction in the repair session removes the router's patches, and
the detailed route that followed found 2.2 million markers. Global-route
parasitics stopped ``repair_timing`` (RSZ-0074). With the parasitics read from
a SPEF, the incremental detailed route stopped at a pin with no access point
(DRT-1231), and a repair by threshold swaps alone crashed in ``swapMaster``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, design, bench, coverage, gatesim, size, equiv, crossings
     - pass
     - gatesim: every run on the synthesized and final netlists, BIST runs included
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - no router marker; DRC on 111 of 551 windows
   * - corners, parasitics, clocks, sdc, constrained, exceptions, power
     - pass
     - 108.5 mW over the peak window
   * - slack
     - fail
     - setup at SS: -38.5 ps in ``func`` (70 endpoints), -65.1 ps in ``bist`` (102), all at frame-buffer write data; hold +6.8 ps
   * - electrical
     - fail
     - 490 pins over the 320 ps slew limit at SS, on the ``test_mode`` and ``bist_mode`` nets (worst 910 ps at the memory gate's test enable)
   * - ir
     - fail
     - 1.46% on VDD and 1.88% on VSS against 0.5%, worst beside the west column
   * - rtl
     - fail
     - 440 registers of the RTL had no partner: synthesis had merged equal ones (the sign copies of the noise buffer's bytes, among others), and ``repair_design`` had cloned the memory gate
   * - structure
     - fail
     - report bits 63:38 are constant zero and were not listed
   * - mutants, goals
     - open
     - as listed before (25 of 30; frame rate 866.1 cycles)
   * - record
     - error
     - no row in ``runs/signoff.csv`` yet

The flow's own extraction in the same session as the repair gave -59.6 ps of
hold, which sign-off did not see: its hold slack is +6.8 ps. A SPEF read from
a separate session gave the same setup figures as sign-off (-38.5 ps and
-1.18 ns in all).

Record 12 is the rebuild that follows from these results.
