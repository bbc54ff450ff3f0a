Partition: grid at the row ends, legal M6 straps and an ECO on the routed database
==================================================================================

The partition was built again from synthesis to the views at eight threads,
on the RTL of record 22, to clear that record's misses at their causes: the
drop at the memory clock's drivers, the M6 straps wider than the deck allows,
the tree's wide wire at an even multiple of the minimum width, and hold at FF
after extraction. Synthesis, floorplan, placement, tree, global and detailed
route ran by ``make route``. The ECO and the later stages ran by their
scripts in the order that ``make final`` gives, since the global route's
script changed after this run's global route (see below).

Drop at the memory clock's drivers
----------------------------------

Record 22's worst point on both nets was ``clkbuf_1_1_0_memory_clk``. The
estimate of ``flow/efe_partition/ir.tcl`` on this run's tree stage, with the
new M6 straps, still put it there:

.. code-block:: text

   ir 3_cts VDD: worst 6.51 mV (0.930%) at clkbuf_1_1_0_memory_clk (250.7760 146.6100)
   ir 3_cts VSS: worst 6.78 mV (0.969%) at clkbuf_1_1_0_memory_clk (250.7760 146.8800)

The drop was local. Within 6 um of the buffer the cells' pins read 0.1 to
4.6 mV, and the next worst points were the other drivers of the macros'
clock pins (``clkload15``, ``macro_clock_tap_1_1``, ``macro_clock_tap_1_3``),
every one at the last site of a row beside a column's keep-out, at x = 250.2
or 37.2 um. The database's M5 straps near the east column showed why: the
nearest VDD strap was 6 um away at x = 245.2 um, and the core grid's strap
that belonged at 250.6 um was missing. Record 18 had given the column grid a
halo of 5.4 um so that its straps would reach over the first rows, but a
macro grid's straps cover the macro alone, and its halo clears the core
grid's straps. The halo therefore removed the one strap that fed those row
ends.

The halo is now the 2.16 um keep-out, and the datapath straps are offset so
that the nearest pair stands 2.2 um inside both columns' row ends (x = 38.7
and 249.3 um), the least that one 5.4 um pitch gives at both ends. The same
estimate on the same tree:

.. code-block:: text

   ir 3_cts_halo VDD: worst 2.85 mV (0.407%) at clkbuf_1_1_0_clonenet_1_memory_clk (37.2060 147.1500)
   ir 3_cts_halo VSS: worst 4.68 mV (0.669%) at u_rf_min.u_rf (5.2600 22.8960)

The estimate gives every cell one global activity, and record 22's sign-off
read 1.39 times its figure at the worst point, so only sign-off's figure
below decides.

M6 straps
---------

The deck bars M6 wider than 0.64 um (rule ``M6.W.2``, 59 markers at 0.864 um
in record 22). The straps are now 0.576 um every 2.7 um, twice as many at
two thirds of the width, a third more metal than before. The sign-off
sources, where the top's M7 straps cross them, were written again by ``make
ir-sources`` (69 points a column).

Hold
----

A first global route repaired hold at a 25 ps margin, for the 18 ps that
record 22's scan-in hops lost between the global route and extraction. The
repair found 10,775 endpoints under that margin, and the run was stopped
before it padded them; the margin went back to 10 ps. In its place a
scripted ECO on the routed database (``flow/stages/eco_hold.tcl``, stage
``4_3_eco``) reads the routed wire's parasitics at both corners with every
mode pin free and puts a ``BUFx2_ASAP7_75t_R`` beside each endpoint pin under
a 5 ps target, up to four a pin, then legalizes only the new cells and routes
only the touched nets again.

Two faults of the ECO's first versions were found on this database. With
``extract_parasitics`` alone, only one corner had wire, and hold read
-55.1 ps. Extraction in the ECO's own session also dropped the router's
patches, and the detailed route then found 2,844 nets broken
(``checkConnectivity break``). The routed database is now extracted in a
session of its own (``scripts/extract_spef.tcl``), and the ECO writes its
database before its own extraction.

.. code-block:: text

   eco_hold: start hold -10.6 ps, setup 9.7 ps, target 5.0 ps
   eco_hold: 8 clock nets at a macro pin back to the stock rule
   eco_hold: round 0, 296 buffers, hold -0.5 ps
   eco_hold: round 1, 13 buffers, hold 5.0 ps
   eco_hold: end hold 2.6 ps, setup 1.7 ps, 309 buffers on 613 nets, 0 pins left for setup, 0 markers

Routing markers
---------------

The tree's wide rule is now three times the minimum width with twice the
spacing, and the ``clk`` port's net keeps the stock rule. The detailed route
ended with one marker:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clknet_1_1_0_memory_clk inst:u_ram_b0e.u_ram
   	bbox = (253.5840, 171.9600) - (253.6520, 172.0320) on Layer M4

A wide wire met a frame buffer's M4 clock pin. The ECO puts the eight clock
nets on the wide rule that reach a macro pin back on the stock rule and
routes them again, and its detailed route ended with no marker. The global
route no longer gives such nets the wide rule, a change made after this
run's global route, so a rebuild routes them at the stock rule from the start.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
   * - 2_place
     - +11.3
     - +2.0
     - 77,350
   * - 3_cts
     - +7.8
     - +5.0
     - 80,315
   * - 4_1_grt
     - +41.2
     - +10.0
     - 81,440
   * - 4_3_eco (extracted, mode pins free for hold)
     - +1.7
     - +2.6
     - 81,749

Sign-off of the first ECO
-------------------------

``signoff run signoff/efe_partition.toml -j 10 --record`` on the finished
database of this ECO:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  lvs          6 of 7 items passed
           fail opens: 1 of 83429 nets open: clknet_4_12_0_decoder_clk (clkbuf_5_25__f_decoder_clk/A on M1 at 182.547 105.705 um does not reach clkbuf_5_24__f_decoder_clk/A)
   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        54 of 55 items passed
           fail pending/*: nothing fails under the pending row efe_partition:slack: remove the row
   OPEN  routing      4 of 7 items passed
           fail rules/Metal_Spacing/M5: 1 ... _030467_ and clknet_2_3_0_decoder_clk at 196.104 117.132 um
           fail rules/Min_Area/M4: 2 ... clknet_4_12_0_decoder_clk at 173.709 110.268 um, clknet_4_12_0_decoder_clk at 178.092 110.268 um
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.5: 2 of 'Min. horizontal width of M4 : 44nm' at (173.69, 110.27) in efe_partition, (173.73, 110.27) in efe_partition
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row efe_partition:ir: remove the row
   SIGNOFF FAIL efe_partition (not signed off): 21 passed; failed: ir, lvs, parasitics, slack; open: routing, drc, goals

Timing, drop, clock slew, slew, the M6 straps and the tree's wide rule all
passed. Slack and ir failed only because their pending rows had nothing
left under them, and those rows were removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Record 22
     - This run
   * - Setup at SS (bist, the worst mode)
     - +12.8 ps
     - +15.4 ps
   * - Hold at FF
     - -8.0 ps, 23 endpoints
     - +2.6 ps
   * - IR drop, VDD and VSS
     - 1.252%, 1.146%
     - 0.512%, 0.534% (both at ``clkbuf_1_1_0_clonenet_1_memory_clk``)
   * - DRC markers
     - 114 (``M4.W.3``, ``M5.W.3``, ``M6.W.2``)
     - 2 (``M4.W.5``)
   * - Routing markers and opens
     - 3 markers
     - 3 markers, 1 open
   * - Mutants, coverage
     - 28 of 30; 97.5%, 95.6%
     - 28 of 30 (93.3%); 97.5%, 95.6%

The remaining markers and the open sit on two tree nets that the ECO did not
touch, ``clknet_4_12_0_decoder_clk`` and ``clknet_2_3_0_decoder_clk``, both
on the wide rule. The router's own checker (``drt::check_drc``) over their
area found the same minimum-area and minimum-width markers on the ECO's
database and none of them on the routed database before it, so the ECO's
detailed route made them, and its own count (0) missed them.

Second ECO
----------

The ECO now runs the router's checker over the whole block before its edits
and after its detailed route, and routes once more the nets on markers that
the routed database did not have. Run again from the same routed database,
it found no such marker in its own session:

.. code-block:: text

   eco_hold: 0 nets on new markers of the router's checker:
   eco_hold: end hold 1.1 ps, setup 15.7 ps, 309 buffers on 613 nets, 0 pins left for setup, 0 markers

The same checker in a new session on the database that it wrote found five
new markers on ``clknet_2_3_0_decoder_clk`` (M4 minimum width and ``Rect
Only`` at 181.6, 121.9 um), so the wiring that the session holds and the
wiring that it saves differ on these nets. The route also differed from the
first ECO's (hold +1.1 ps against +2.6 ps from the same inputs). Sign-off of
the finished database:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail opens: 1 of 83429 nets open: clknet_4_13_0_decoder_clk (clkbuf_4_13_0_decoder_clk/Y on M1 at 171.812 121.806 um does not reach clkbuf_5_27__f_decoder_clk/A)
   OPEN  routing      4 of 7 items passed
           fail rules/Metal_Spacing/M4: 2 ... clknet_2_3_0_decoder_clk and net7364 at 217.691 121.296 um, ... at 218.791 121.224 um
           fail rules/Min_Area/M5: 2 ... clknet_4_13_0_decoder_clk at 171.564 126.492 um, ... at 171.564 136.812 um
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row efe_partition:drc: remove the row
   SIGNOFF FAIL efe_partition (not signed off): 23 passed; failed: drc, lvs, parasitics; open: routing, goals

The deck's DRC is now clean, and the drc row was removed. Setup is +15.7 ps
at SS, hold +1.1 ps at FF, the drop 0.512% (VDD) and 0.532% (VSS), all
passing. Every remaining fault of the layout is one open and four markers on
two nets of the decoder's tree that carry the wide rule and that the ECO did
not touch. The cause was not found in this run. Both ECO runs put such
faults on such nets and none elsewhere, and the routed database before the
ECO had none in the checked area. A next attempt should build without the
wide rule on the nets that the ECO's route can reach, or give the ECO's
detailed route the wide-rule nets' wires as fixed, and compare the checker's
markers in the ECO's session with those on the saved database.

Not run or not checked
----------------------

- The routed database before the ECO was not signed off, so whether its
  wide-rule nets were free of opens is known only for the area that the
  checker was run over (x 160 to 205 um, y 95 to 125 um).
- The global route no longer gives the wide rule to nets at a macro pin; this
  run's global route predates that change, and the ECO did it instead.
- ``make clock-insertion``, ``make flat-timing`` and the other own checks
  need the top, which was not routed on these views.
- The figures above come from RTL b98d346 and the flow of commit b36cf77, run
  stage by stage; ``make final`` would rebuild from the global route, since
  ``flow/stages/grt.tcl`` changed after it.
