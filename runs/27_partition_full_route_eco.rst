Partition: the routed ECO as a full detailed route
==================================================

Record 25 left the partition with one open clock net and four routing
markers, all on wide-rule nets of the decoder's tree that its routed ECO had
not touched. The router's own checker in the ECO's session found none of
them. This run rebuilt the partition from the global route at eight threads
by ``make final`` and ``make partition-views``, on the RTL of record 25 and
the flow of commit a3d238c, and signed it off.

Cause
-----

The ECO routed only the nets whose pins it had changed, about 600 of 83,000.
The detailed router in that mode also rips up and moves neighbouring wires,
the clock trunks included, and the fixed wire type does not stop it. Both ECO
runs of record 25 left their faults on such neighbours: an open on
``clknet_4_12_0_decoder_clk`` in the first, and on
``clknet_4_13_0_decoder_clk`` in the second, each with minimum-area or
spacing markers beside it.

Two changes went into this run. The global route no longer gives the tree's
wide rule to a net that reaches a macro pin, which removes record 25's one
marker at a frame buffer's M4 clock pin at its source. After the hold
buffers are placed and the touched nets have their new global route, the ECO
now destroys the wire of every signal and clock net and routes the whole
block again in detail on the kept guides. The detailed route then starts from
a consistent state and no wire is left half moved.

.. code-block:: text

   eco_hold: start hold -21.1 ps, setup 12.0 ps, target 5.0 ps
   eco_hold: round 0, 476 buffers, hold -19.0 ps
   eco_hold: round 1, 176 buffers, hold -7.4 ps
   eco_hold: round 2, 12 buffers, hold 3.8 ps
   eco_hold: round 3, 1 buffers, hold 5.1 ps
   eco_hold: 82589 nets cleared for a full detailed route on the kept guides
   eco_hold: end hold 2.6 ps, setup 5.5 ps, 665 buffers on 1141 nets, 0 pins left for setup, 0 markers

The ECO's detailed route took 38 minutes, against about 12 for the touched
nets alone in record 25, and ended with no violation.

The router's checker
--------------------

``drt::check_drc`` and the router disagree on this database. On the routed
database read back from disk the checker reported 271 markers (153 of them
``Lef58EolKeepOut``), where the detailed route had ended with none, and 233
in the ECO's own session right after a detailed route that reported none.
The ECO's step that routes again the nets on markers that the routed database
did not have therefore took 128 nets, and its checker still counted 82 such
markers after it. Sign-off's routing check, which reads the finished layout
on its own, passed (below), so the checker's count decided nothing here. The
step stays in the ECO, since it was in the run that was signed off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Note
   * - 4_1_grt
     - +50.1
     - +10.0
     - 81,393
     - no overflow, 1,084,115 um; wide rule on 86 tree nets
   * - 4_2_route
     - +54.9
     - -54.6
     - 81,393
     - no violation, 936,540 um, 38 minutes; global-route parasitics
   * - 4_3_eco (extracted, mode pins free for hold)
     - +5.5
     - +2.6
     - 82,058
     - 665 hold buffers
   * - final_eco (extracted)
     - +18.7
     - +2.6
     - 82,058
     - 4 cells to SLVT

The tree's insertion from the ``clk`` pin, from the views (one corner a
session) over the 11,935 registers, is 241.5 to 274.9 ps at SS (mean
258.9 ps), with the eight macro clock pins at 215.9 to 263.2 ps.

Sign-off
--------

``signoff run signoff/efe_partition.toml -j 12 --record`` on the finished
database. Every check passed. The verdict was ``SIGNOFF FAIL`` only because
the pending rows of routing, lvs and parasitics had nothing left under them:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed
           fail pending/*: nothing fails under the pending row efe_partition:parasitics: remove the row
   PASS  slack        54 of 54 items passed
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row efe_partition:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row efe_partition:routing: remove the row
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF FAIL efe_partition (not signed off): 24 passed; failed: routing, lvs, parasitics; open: goals

The three rows were removed and the run repeated on the same database (see
the end of this record).

.. list-table::
   :header-rows: 1

   * - Item
     - Record 25 (second ECO)
     - This run
   * - Setup at SS (func; bist)
     - +15.7 ps
     - +18.7 ps; +23.8 ps
   * - Hold at FF
     - +1.1 ps
     - +2.6 ps (``sample_q[16]`` to a scan input in the sequencer)
   * - Opens, routing markers
     - 1 open, 4 markers
     - none
   * - DRC markers
     - 0
     - 0
   * - IR drop, VDD and VSS
     - 0.512%, 0.532%
     - 0.511%, 0.536% (both at ``clkbuf_1_1_0_clonenet_1_memory_clk``)
   * - Clock slew at TT, skew, port skew at FF
     - within limits
     - 39.6 ps, 39.4 ps, 18.9 ps
   * - Slew and capacitance
     - none over
     - none over (worst slew 313.9 ps against 320 ps at SS)
   * - Wire, vias
     - 935,950 um
     - 936,787 um, 969,432
   * - Mutants, coverage
     - 28 of 30; 97.5%, 95.6%
     - 28 of 30 (93.3%), control 19 of 20; 97.5%, 95.6%

The first sign-off run on this database was stopped by the kernel's
out-of-memory killer after 15 minutes, while a sign-off run of the top ran
beside it, and was started again alone.

Sign-off with the rows removed
------------------------------

The same command on the same database, with the routing, lvs and parasitics
rows gone from ``signoff/pending``, wrote the figures in ``runs/signoff.csv``:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN efe_partition (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals the first run's. The frame-rate goal
(``bench_frame_cycles``, 788.47 against 768) is the partition's one open
item.

Not run
-------

The partition was not built from an empty build folder: synthesis through
the tree stage are record 25's, whose inputs did not change. ``make signoff``
was not run in one piece.
