First synthesis and placement of the partition
==============================================

The first run took the partition RTL as it first elaborated, through
synthesis, floorplan, global placement (timing- and routability-driven, target
density 0.60, two timing reweights), ``repair_design`` and detailed placement.

Synthesis gave 68,939 cells, 18,771 um2 with the macros (9,116 um2 of
standard cells), and 11,121 flops, against the plan's 28,000 cells. A
synthesis that kept the hierarchy placed the cells as follows (single
instances, RVT only, so the totals differ a little from the flat run):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``efe_dec_check_node``, 64 copies of 322
     - 20,608
   * - ``efe_dec_posterior`` with ``efe_dec_shifter``
     - 19,062
   * - noise source (``efe_noise*``, ``efe_taus88``)
     - about 14,800
   * - ``efe_dec_frames`` with ``efe_dec_noise_buffer``
     - 5,708
   * - ``efe_dec_syndrome`` with three ``efe_dec_rotator``
     - 5,030
   * - SRAM wrappers (bist multiplexers), 6 + 2 copies
     - 5,240
   * - sequencer, bist engine, partition glue, bit errors
     - 5,337

The outline came out at 288 x 188 um: 222.5 x 185.8 um at 47%, rounded up to
300 and 200 um with the channel. The floorplan, scan swap (11,121 flops), taps
and grid ran in 19 s.

Global placement took 10 min 58 s, most of it in the timing-driven repair and
in fifteen routability iterations, each of which reverted to its snapshot::

    [INFO GPL-0041] Total routing overflow: 197.1109
    [INFO GPL-0042] Number of overflowed tiles: 22174 (13.35%)
    [INFO GPL-0087] Routability end iteration: increase inflation and revert back to snapshot.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - floorplan (no wires)
     - -148.4
     - -7,236
     - 68,931
   * - global placement
     - -185.8
     - -14,964
     - 73,222
   * - detailed placement
     - -180.5
     - -14,282
     - 73,262

The worst endpoints were all in the noise source and the bist engine:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Failing endpoints
     - Worst path
   * - ``u_noise.u_llr_even``
     - -180.5
     - 51
     - ``llr_gain_work`` to ``gain_low``: a gain multiply, 28 levels ending in an 11-stage carry chain
   * - ``u_noise.u_llr_odd``
     - -166.3
     - 55
     - the same multiply
   * - ``u_noise.u_sqrt``
     - -147.9
     - 40
     - ``slope_q`` to ``product_high``, the square-root interpolation multiply
   * - ``u_noise.u_log``
     - -130.3
     - 24
     - ``slope_q`` to ``product_low``, the logarithm interpolation multiply
   * - ``u_decoder.u_syndrome``
     - -112.5
     - 1
     - shifter output to ``zero``, the zero test over all parity bits
   * - ``u_noise.u_sine``
     - -76.3
     - 8
     - ``psi_offset_q`` to ``psi_product``
   * - ``u_bist``
     - -70.6
     - 3
     - ``check_even`` to ``fail_q``, the 256-bit compare

The decoder's datapath met timing (posterior +8.6 ps, check-node units
+80 ps). The paths above are single-cycle multiplies and wide reductions in
the RTL and were reported for the RTL to pipeline. The run also showed that
11 minutes of global placement is too long for CI (record 02).
