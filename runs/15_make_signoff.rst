Both levels: ``make signoff``, sign-off run in full at each level
==================================================================

``make signoff SIGNOFF_JOBS=14`` ran at commit 6fbf0c8 in the build folder of
records 13 and 14. Make found both levels up to date (the partition's
``final`` and ``views``; the top's ``final``, whose stamp of the partition's
views had not changed) and rebuilt nothing, so the layouts judged here are
those of records 13 and 14. It then ran ``signoff run --record`` on the
partition (about 40 minutes), on the top (about 97 minutes; DRC's 800
windows took about 70 of them, on 14 cores) and the project's own checks.
Both runs
ended with a final report and wrote their figures to ``runs/signoff.csv``.
This is the first top run to end: the run of record 14 was cut off in DRC.

The target was not run from an empty build folder in one piece: the stages
that it would have rebuilt are the ones that records 13 and 14 ran through
the same targets (``make final views``, ``make top-final``).

Partition
---------

``SIGNOFF OPEN efe_partition``: 22 checks passed, every failed item is
listed in ``signoff/pending``, and every figure equals record 13's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open
     - setup +10.5 ps at SS; hold -1.8 ps at FF (-0.1 ps at SS) at one endpoint, ``scan_in[3]`` to ``u_noise.u_llr_even.gain_low[13]`` SI, every mode
   * - electrical
     - open
     - 678 pins over 320 ps of slew at SS (worst 479 ps), 276 at TT, 323 at FF; ``scan_in[3]`` meets logic with no buffer
   * - clocks
     - open
     - one clock pin at 105.4 ps of slew at TT (limit 60 ps), ``u_bist.check_even``
   * - ir
     - open
     - 0.905% on VDD, 1.242% on VSS (limit 0.5%)
   * - mutants, goals
     - open
     - 25 of 30 caught (83.3%, bar 85%); frame rate 866.1 cycles (goal 768)
   * - power
     - pass
     - 110.9 mW over the peak window
   * - drc, lvs, equiv, rtl, structure, crossings, gatesim, routing, and the rest
     - pass
     -

Top
---

``SIGNOFF FAIL efe_top``: 19 checks passed; the one failure not on the
pending list was DRC, which is listed now; open: equiv, rtl, structure, ir,
slack, clocks, electrical, levels, goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open
     - setup -70.0 ps at SS in ``func`` and ``bist`` (29 endpoints, ``gen_partition[0]`` ``rpt_data[19]`` to ``u_collector.data_q[19]``), -100.3 ps at the output ``scan_out[3]`` from ``gen_partition[5]``; hold -62.6 ps at SS, -36.1 ps at FF in ``func`` (``scan_in[1]`` to ``u_axil_slave.read_index[13]`` SI), -67.1 ps at SS in ``shift`` (24 endpoints); output hold -128.2 ps at SS, -83.1 ps at FF in ``shift`` (``scan_clk`` to ``axil_clk_out``)
   * - electrical
     - open
     - 325 pins over 320 ps of slew at SS (215 at TT, 216 at FF), worst 3.62 ns at ``_29318_/A``; 18 ports meet logic with no buffer
   * - clocks
     - open
     - clock slew 61.2 ps at TT (limit 60 ps) at 4 of 5,320 pins, ``u_axil_slave.write_data[30]`` and its neighbours
   * - ir
     - open
     - 3.62% on VDD (at ``gen_partition[0]``), 5.17% on VSS (at ``gen_partition[3]``), limit 1.9%
   * - equiv
     - open
     - partition 0's ``scan_in[0..3]`` differ from the synthesized netlist: the top's own flops feed them
   * - rtl
     - open
     - the same four pins differ from the RTL; ``u_collector.u_hist_err.write_full`` and ``u_hist_syn.write_full`` undecided
   * - structure
     - open
     - six constant outputs and four unread inputs not listed under ``[[allow]]``
   * - levels
     - open
     - the partition's run says OPEN
   * - goals
     - open
     - frame rate 866.1 cycles (goal 768)
   * - drc
     - fail
     - 73,263 markers of V6.S.1-2-3 (V6 spacing 45 nm) in the 800 windows sampled of 4,000, the first at (625.00, 69.66) in the collector column: the core grid's M2-to-M7 via stacks carry pdngen's default V6 arrays
   * - gatesim
     - pass
     - every bench run, BIST included, on the top's final netlist, with the partitions as their RTL
   * - lvs, routing, grid, macros, placement, crossings, parasitics, corners, power, mutants, coverage, bench, design, sdc, constrained, exceptions, size, lock
     - pass
     -

The top's pending rows for checks that record 14 had not confirmed were
removed before this run (commit 6fbf0c8). Each of those checks passed, or
had nothing to judge (antenna, record), except DRC, which is listed again
with its figure.

Structure, after the run
------------------------

The six constant outputs and four unread inputs are defined so by the
interface chapter: ``bist_fail[6]`` and ``bist_fail[7]`` belong to absent
partitions, bit 63 of ``m_axis_tdata`` is zero in both beats of a record,
``RRESP`` is always OKAY and bit 0 of ``BRESP`` is always 0, and bits 1:0 of
both AXI4-Lite addresses are ignored. They are now listed under
``[[allow]]`` in ``signoff/efe_top.toml``, and ``signoff run
signoff/efe_top.toml --only structure``, with the structure row removed from
the pending list, then passed all 7 items. This is a run of one check, not a sign-off.

Own checks
----------

``make -k own-checks`` ran after the two sign-off runs and reported 4
passed, 3 failed (scan shift among the failed, see below), so ``make
signoff`` ended with an error, as it must while any check fails. One step
could not run the first time, and was repeated by hand:

- The top's scan shift build had not ended after 39 minutes: over the
  object folder of record 14, Verilator's hierarchical build called itself
  again and again (about 19,000 processes). It was stopped by process id,
  ``scripts/scan_shift.py`` now empties that folder first and ends the
  build's whole process group on its time-out (commit 3b2e4f9), and the
  check was run again on the same netlists. That second build stopped on an
  internal compiler error (a bus error in ``cc1plus`` while writing a
  precompiled header) with the machine under load; a third, unchanged,
  built and passed. The cause of the bus error was not found.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - pass (third build): partition chains of 2,884 to 2,885 flops; top chains of 18,633 to 18,639 flops through six partitions and 5,316 flops of its own
   * - ``four-state``
     - pass: no unknown control output 407 cycles after reset
   * - ``clock-insertion``
     - fail: partition 338 ps at SS (its share is 270 ps), skew 108 ps; top alone 470 ps, skew 42 ps; flat 702 ps at SS against 600, skew 275, 283 and 306 ps at SS, TT and FF against 100
   * - ``flat-timing``
     - fail: setup -63 ps at SS in ``func`` and ``bist``; hold -95 ps at FF in ``func`` and ``bist``, -20 ps at SS, -1 ps at FF in ``shift``
   * - ``slvt-share``
     - pass: 9.5% of 507,546 cells (partition 9.7%, top 6.9%)
   * - ``utilization``
     - pass: partition 40.7%
   * - ``idle-power``
     - pass: 15.6 mW idle over 457.8 mW peak, 3.4% (estimate from RTL activity)

Each figure equals record 14's, as the layouts are the same.

Each own check was then fed its bad input again on these final databases
(``make scan-shift-fails`` and the other ``*-fails`` targets): all seven
failed for the planted reason, so each demonstration passed. The scan shift
demonstration had first stopped with a Python error, since on the final
netlist ``scan_in[0]`` and the chain's own nets pass hold and placement
buffers and its pattern match found no flop; it now follows the first
flop's output through buffers to the next scan input (commit 3e1e335), and
the shortened chain read 2,883 flops against 2,884.

Causes read from the reports, for the next pass
-----------------------------------------------

Each of these was found by reading the reports and netlists of this run; none
has been tried in a build yet.

- Top slew: 175 ``BUFx2`` cells of the collector's error log hang on one
  ``TIELOx1`` (``_29064_``), 3.6 ns of slew. Synthesis maps constants with
  ``hilomap -singleton`` and ``insbuf``, and the flow has no
  ``repair_tie_fanout``.
- Port buffers and the input hold misses: the flow never runs
  ``buffer_ports``. The 18 top ports and the partition's ``scan_in[3]`` meet
  logic directly, and every hold miss of both levels from an input port
  (``scan_in`` to scan inputs) is on such a port.
- ``axil_clk_out`` in ``shift``: the forwarded clock is timed there as a data
  output against the scan clock's mean arrival (128 ps early at SS), while
  ``func`` and ``bist`` define it as a generated clock. The ``shift``
  constraints need the same definition.
- ``scan_out[3]`` in ``func``: the partition's ``clk`` to ``scan_out`` arc is
  510 ps at SS with 28 fF of top wire on the pin, then 195 ps of wire and
  buffers to the south edge, against an output delay of 600 ps in the
  ``func`` constraints.
- Partition 0's ``scan_in`` pins: the top's chains pass its own flops ahead
  of partition 0. With the top's flops after partition 5, only the
  ``scan_out`` ports, which are listed under ``[[inserted]]``, would change.
- Flat clock skew: the balancing aimed the partitions' registers at the
  view's 254 ps, while the partition's own tree is 338 ps at SS (record 14).
  The 84 ps between them is part of the flat skew of 275 ps; the rest has
  not been traced.
- Partition slew: the global route stage repairs setup and hold but not
  slew (record 13).
