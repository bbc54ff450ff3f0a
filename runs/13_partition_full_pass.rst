Partition: second full pass to GDS and a recorded sign-off run
===============================================================

The partition was rebuilt from synthesis at commit 4ad31aa and its
successors (flow changes only; the RTL is that of 0bdfa39), taken to GDS and
views with ``make final views``, and ``signoff run
signoff/efe_partition.toml -j 6 --record`` ran in full on the result
(65 minutes, beside the top's flow). The sign-off figures went to
``runs/signoff.csv``.

Flow changes since record 11
----------------------------

- Global-route repair: setup margin 50 ps, with ``bist_mode`` free so that
  the functional and BIST paths into the frame buffers are repaired together.
- Placement repair leaves the clock gates free (no ``dont_touch``).
- ``flow/stages/eco_swap.tcl`` after extraction: cells on paths under a
  10 ps setup target move to their SLVT twins, with no wire moved.

A trial that replaced the tree builder's clone of the memory gate
(``clone_1_u_gate_memory.u_icg``) by a buffer on the gate's output left the
SRAM clock pins 98 ps behind the registers' mean, so the clone was kept.
Sign-off's ``rtl`` check passes with it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (flow estimate)
     - Hold
     - Cells
   * - 2_place
     - +41.7 ps
     - -9.8 ps (before the tree)
     - 74,024
   * - 3_cts
     - +6.0 ps
     - +9.5 ps (1,647 hold buffers)
     - 78,469
   * - 4_1_grt
     - +6.5 ps (1,942 resized, 1,832 of them to a faster flavour)
     - +10.0 ps (175 hold buffers)
     - 79,617
   * - 4_2_route
     - +20.2 ps
     - -51.1 ps (flow estimate)
     - 79,617
   * - final, extracted, ``func`` and ``bist`` together
     - -29.6 ps, then +10.5 ps after 68 swaps to SLVT
     - 0.0 ps
     - 79,617

Global route ended with no overflow; detailed routing ended with no marker
after 45 minutes on eight threads shared with the top (938,478 vias). The
tree at SS, on the global route's parasitics: registers 293 to 361 ps (mean
338 ps, share 270 ps), SRAM clock pins 52 ps ahead of the registers' mean.

Sign-off
--------

Summary lines of the run, as printed::

    FAIL  antenna      0 of 1 items passed        (the kit has no antenna rules; only the pending row failed)
    FAIL  structure    7 of 8 items passed        (only the pending row failed)
    OPEN  electrical   9 of 19 items passed
    OPEN  slack        45 of 54 items passed
    FAIL  clocks       12 of 15 items passed
    FAIL  rtl          6 of 7 items passed        (only the pending row failed)
    PASS  gatesim      24 of 24 items passed
    OPEN  ir           0 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL efe_partition (not signed off): 20 passed; failed: rtl, structure, antenna,
      clocks, record; open: mutants, ir, slack, electrical, goals

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open
     - setup +10.5 ps at SS; hold -1.8 ps at FF at one endpoint (``scan_in[3]`` to a scan input), every mode
   * - electrical
     - open
     - 678 pins over 320 ps of slew at SS (worst 479 ps) on logic nets of fanout 4 to 5; ``scan_in[3]`` has no port buffer
   * - clocks
     - fail
     - one clock pin at 105.4 ps of slew at TT (limit 60 ps), ``u_bist.check_even``
   * - ir
     - open
     - 0.905% on VDD, 1.242% on VSS (limit 0.5%; record 11: 1.46% and 1.88%)
   * - power
     - pass
     - 110.9 mW over the peak window
   * - rtl, structure, antenna, record
     - pass apart from their pending rows
     - the rows were removed from ``signoff/pending`` after this run
   * - mutants, goals
     - open
     - 25 of 30 (83.3%); frame rate 866.1 cycles

The slew misses arose after the tree stage's ``repair_design``: the global
route stage repairs setup and hold but not slew, so the next pass adds an
electrical repair there. The hold miss and the port-buffer miss share the
input ``scan_in[3]``.

The picture ``runs/efe_partition_layout.png`` (``make final-image``) shows
M4 to M6 of this run's GDS.
