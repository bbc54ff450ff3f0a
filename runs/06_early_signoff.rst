Early sign-off of both levels
=============================

The sign-off command's early checks (lock, placement taps, sdc, constrained,
exceptions) ran on the placed partition and on the top's netlist, with the
partition as a black box. The configurations of both levels were not yet in
the project, so these runs used drafts of them with the locked limits
included.

The first top run stopped on a missing ``[[macro]]`` entry for the
partition, then on the SRAM models, which need ``efe_sram_fault`` beside
them. It then failed on three points of the constraints::

    FAIL  exceptions   3 of 15 exceptions have no reason ... set_case_analysis at constraints/efe_top_shift.sdc:9
    FAIL  constrained  fail output_delay/shift: 1 outputs have no set_output_delay: axil_clk_out
    FAIL  sdc          fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns

The case analysis in ``shift`` got a comment of three words or more, and
``axil_clk_out`` an output delay against ``scan_clk`` in ``shift``. A
generated clock on that port in ``shift`` made the timer run for more than
five minutes without an end (the gate's test enable is held at 1 there), so
it was taken out again. The ports outside the locked entries need a
``[[timing.port]]`` entry in each configuration.

.. list-table::
   :header-rows: 1

   * - Level
     - Input
     - lock
     - placement
     - sdc
     - constrained
     - exceptions
     - Verdict
   * - partition
     - ``2_place.odb``
     - 2 of 2
     - 2 of 2 (taps of 65,854 cells)
     - 29 of 29
     - 26 of 26
     - 3 of 3
     - PARTIAL
   * - top
     - ``synth.v``
     - 2 of 2
     - N/A
     - 30 of 30
     - 16 of 16
     - 3 of 3
     - PARTIAL

The partition's run counts 71,213 timed endpoints and 9 exceptions, none of
which removes an endpoint. The top's counts 15 exceptions and 24 excepted
endpoints. Paths into and out of the black box,
and whether its exceptions match paths, are not judged until the partition
has a Liberty view.
