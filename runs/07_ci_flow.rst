CI flow
=======

``make ci-flow`` ran from the RTL on eight threads, with the draft sign-off
configurations of record 06, in 552 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - partition synthesis
     - 47 s
   * - floorplan, scan swap, taps, grid
     - 20 s
   * - global placement, scan stitching, flow checks
     - about 6 min
   * - top synthesis
     - about 30 s
   * - floorplan check of the global placement
     - 5 s
   * - early sign-off, partition and top
     - about 65 s and 45 s

The first attempt failed in the floorplan check::

    FAIL place3733 inside the halo of u_ram_b0e.u_ram
    FAIL place3733 inside the halo of u_ram_b1e.u_ram
    check_floorplan: FAIL, 2 faults

``place3733`` is a buffer that the timing-driven repair of global placement
put in the 2.16 um gap between two stacked frame buffers. A placement
blockage over each macro and its halo changed nothing: the placement came out
the same, since that repair does not look at blockages, and the blockage was
taken out again. Detailed placement moves the buffer out, and the check of
the placed partition passes. The keep-outs are therefore judged only on a
legal placement, and the CI run of the check says that it left them out.

A second fault showed in the placed partition once ``repair_design`` had
buffered the mode pins: every scan flop's ``SE`` was reported off
``scan_en`` (10,961 faults). The check now follows ``scan_en`` and
``test_mode`` through their buffer trees, as it already followed the chains
through buffers that repair puts on long scan connections.

``make check-flow-fails`` (24 s) gave::

    caught constraint that matches nothing: build/efe_partition/unmatched.sdc: 1 names match nothing
    caught unconstrained endpoint: check: 1 unconstrained endpoints
    caught illegal macro: check: illegal macros
    caught unconnected supply: check: 1 supply pins unconnected: {bist_backgrounds\[1\]$_SDFFE_PN1P_/VDD}
    flow checks: every bad input stopped the flow

and ``make check-floorplan-fails`` (5 s) rejected the moved macro::

    FAIL u_ram_b0w.u_ram is not flush with the west core edge
    FAIL 12 cells inside macro halos in all
    check_floorplan: FAIL, 12 faults

Not checked: with the output delay of ``rpt_data[0]`` removed by
``unset_output_delay``, ``check_setup`` reported no unconstrained endpoint, so
the flow's own check may miss an output without a delay. The early sign-off
run, which is part of the CI flow, fails on one (record 06).
