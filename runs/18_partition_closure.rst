Partition: grid, clock tree, slew and hold repair, ports and views
==================================================================

The partition was taken through global route on the synthesized netlist of
run records 13 and 15 (copied from the main build, unchanged), with
``make route`` at five threads (``THREADS=5`` and ``OPENROAD="openroad
-threads 5 -exit -no_init"``). Detailed routing was started behind it and did
not end within the session, so nothing here is routed, extracted or signed
off. Every figure is the flow's own, on placement's or the global route's
parasitics.

The floorplan stage ran twice with the same inputs: an edit of
``flow/lib/common.tcl`` (a reporting procedure) made ``make`` rebuild it,
the second global placement was stopped by its process id, and ``make -t
place`` kept the first placement, which had been made from the identical
floorplan.

Power grid
----------

Record 15's worst VDD point was a clock buffer at the row end beside the
west column's keep-out, fed from one side 2.2 um from the first core strap,
and its worst VSS point the west message store, whose 10.7 mA leave through
M6 to one source column of each net. The budget in the implementation
chapter gives 6.3 mV for the first case (sign-off read 6.34 mV) and puts
most of the second on M6. The M6 straps went from 0.288 to 0.864 um, the
column M5 straps from 0.12 to 0.312 um, and the column grid now reaches
3.24 um past the keep-out onto the rows beside each column, with vias to
their M2 rails. The datapath's M5 pitch stays at 5.4 um. The sources were
written again with ``make ir-sources`` (same M7 columns, new strap centres).

``STAGE=3_cts flow/efe_partition/ir.tcl`` estimated the drop on the tree
database, with sign-off's layer resistances and sources, the macros at
record 15's sign-off figures (56.4 mW) and the cells at one activity
(0.066, 60.1 mW, 5% over the intended 54.5 mW: the scaling did not
converge, so the estimate is high)::

    ir 3_cts VDD: worst 6.32 mV (0.903%) at clkbuf_1_1_0_memory_clk (250.7760 146.0700)
    ir 3_cts VSS: worst 6.20 mV (0.886%) at clkbuf_1_1_0_memory_clk (250.7760 146.3400)

Both nets are under the 1.0% share in this estimate, and the message store
is no longer the worst VSS point. The worst point of both is now the memory
branch's clock buffer beside the east column, which drives four SRAM clock
pins. Its drop was not split by level: the script's first version zeroed
one level's resistance at a time, but the solver kept its first result, so
that part was removed. The estimate at 2_place was useless, since before the
tree each clock gate drives its whole branch (72 mV at ``u_gate_decoder``).

Clock tree
----------

Trials on record 15's placement (placement's wire, SS, before repair):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers' mean
     - Registers' spread
   * - BUFx4 to BUFx12f, stock clusters (record 15)
     - 290.6 ps
     - 66.4 ps
   * - BUFx8 to BUFx16f, clusters of 20 within 40 um
     - 293.9 ps
     - 36.5 ps
   * - BUFx12f to BUFx24, clusters of 30 within 50 um
     - 317.5 ps
     - 43.2 ps

The second was taken. The path to the latest register of the third shows
where the insertion goes: 51 ps at the ``clk`` port itself (the
constraints' ``BUFx4`` driver into the root's input), two buffers to the
gate, the gate, and six buffer levels of about 30 ps each below it. No
setting tried reduced the number of levels.

At 3_cts (placement's wire, SS): registers 274.4 to 309.0 ps (mean 292.8,
spread 34.6), SRAM clock pins 256.4 to 280.4 ps, every sink within 52.6 ps;
at FF, registers 180.8 to 210.5 ps. The hold repair inserted 1,793 buffers
(1,647 in record 13) with the SRAM lead cut from 50 to 25 ps.

Global route and detailed route
-------------------------------

Global route ended with no overflow. ``repair_design`` on its parasitics
found 483 slew violations and inserted 867 buffers on 474 nets; setup repair
inserted 165 buffers and resized 1,707 cells (1,625 to a faster flavour);
hold repair with every mode pin free inserted 2,001 buffers. Each mode's
own constraints on the same parasitics::

    timing 4_1_grt func: setup 30.5 ps, hold 10.0 ps, 0 slew and 0 capacitance violations
    timing 4_1_grt shift: setup 5781.2 ps, hold -0.3 ps, 0 slew and 0 capacitance violations
    timing 4_1_grt bist: setup 30.5 ps, hold 10.0 ps, 0 slew and 0 capacitance violations

The tree on the global route's wire is later and wider than on placement's:
registers 294.7 to 382.5 ps at SS (mean 345.8, spread 87.8), 187.7 to
278.9 ps at FF; SRAM clock pins 276.0 to 316.4 ps at SS, 50.7 ps ahead of
the registers' mean. The spread that the leaf clusters won at 3_cts (34.6 ps)
did not survive routing, and the mean misses the 270 ps share by 76 ps. The
cause was not traced in this session.

Detailed routing then ran (``make route``) and ended with no marker; its
flow estimate reads setup +26.4 ps and hold -57.3 ps, which is the usual
estimate after routing, not an extracted figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 13 and 15
     - This run
   * - Registers at SS, 3_cts (mean, spread)
     - 289.4 ps, 65.7 ps
     - 292.8 ps, 34.6 ps
   * - Registers at SS, 4_1_grt (mean, spread)
     - 338.2 ps, 67.7 ps
     - 345.8 ps, 87.8 ps
   * - Hold buffers, tree and global route
     - 1,647 and 175
     - 1,793 and 2,001
   * - Slew violations after global route (flow, SS and FF)
     - not repaired (678 at sign-off)
     - 0
   * - Setup at 4_1_grt, func
     - +6.5 ps
     - +30.5 ps
   * - Hold at 4_1_grt, shift
     - not reported
     - -0.3 ps
   * - IR estimate, VDD and VSS
     - 0.905% and 1.242% (sign-off, final)
     - 0.903% and 0.886% (estimate, 3_cts)

Views
-----

``flow/stages/views.tcl`` now writes the registers' earliest and latest
arrival into the clock pin's tree paths and the mean into the comment and a
csv. Its first run (``STAGE=3_cts CORNER=slow``) stopped on a quoting error
after ``write_timing_model``; the corrected text edit was checked on that
session's view with ``tclsh`` alone. No view of this run was written, since
there is no finished database.

Not done
--------

- Finish, extraction, the threshold-swap ECO, views and sign-off on this
  layout; the scripted slew ECO on the routed database was not written.
- Insertion at SS (345.8 ps against 270) and the registers' spread at global
  route (87.8 ps against about 60) are missed.
- The shift mode's hold at global route is -0.3 ps at one or more endpoints.
- The drop estimate was not split by level, and the worst point is the
  memory branch's clock buffer beside the east column.
- ``make final-image`` still draws M4 to M6 of the GDS.
