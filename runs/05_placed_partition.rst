Placed partition
================

The partition was built by ``make place timing`` with the logic budget of
record 04 and the placement settings of record 02: 8 min 58 s from the RTL to
the three timing reports on eight threads. The same RTL and scripts rebuilt
it twice more with identical figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Cells
     - Area (um2)
     - Utilization
   * - floorplan, scan flops in (no wires)
     - +110.8
     - 0
     - 63,885
     - 9,509
     - 36.8%
   * - global placement
     - -56.3
     - -111.4
     - 65,609
     - 9,736
     - 37.2%
   * - repair
     - -56.3
     - -95.6
     - 66,538
     - 9,980
     - 37.7%
   * - detailed placement
     - -55.5
     - -88.8
     - 66,538
     - 9,980
     - 37.7%

.. list-table:: Placed timing by mode, SS, ideal clocks
   :header-rows: 1

   * - Mode
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``func``
     - -55.5
     - -88.8
     - 3
   * - ``shift``
     - +5,831.6
     - 0
     - 0
   * - ``bist``
     - -55.5
     - -88.8
     - 3

The goal of -50 ps is missed by 5.5 ps, on three endpoints, all of them long
paths in the RTL::

    unit                        slack ps  failing  worst endpoint <- startpoint
    u_decoder.u_syndrome           -55.5        1  u_decoder.u_syndrome.zero/D <- u_decoder.u_sequencer.parity_amounts[6]/QN
    u_bist                         -27.3        2  u_bist.fail_q[1]/D <- u_bist.check_even/QN
    u_decoder.u_posterior           41.4        0  u_decoder.u_posterior.posterior[332]/D <- ...
    u_noise.u_llr_even              46.7        0  u_noise.u_llr_even.gain_01[16]/D <- llr_gain_work[10]/QN

- ``efe_dec_syndrome``: ``zero`` is formed in the cycle that updates the
  parity accumulators, from the sequencer's rotation amount through the
  update (ten levels) and an OR over all 256 parities (six levels of
  ``OR4``), 989 ps in all. Registering the updated parities, or a partial OR
  of them, before the zero test takes it off the path.
- ``efe_bist``: ``fail_q`` takes the compare of a whole read word with the
  expected background and the OR of the result in one cycle.

The first run with the mode pins unbuffered (``test_mode``, ``scan_en`` and
``bist_mode`` are constant in every mode, so repair left their nets alone)
read -138.2 ps in ``bist``: ``bist_mode`` drove the 1,025 multiplexer selects
of the SRAM wrappers from one pin. The repair stage now lifts the case
analysis of the three pins, and 929 buffers went into their trees.

A global route of the placed partition on M2 to M5 (214 s, not a flow stage
yet) ended without overflow: 19.3% of the routing resources used, M2 28.6%,
M3 21.9%, M4 23.7% and M5 1.7%, 882 mm of wire.

Hold (-9.8 ps at FF) is measured with ideal clocks, so it means nothing
before the tree. The 8,720 hold buffers estimated for the SRAM inputs are not
in these counts.
