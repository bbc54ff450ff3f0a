RTL fixes of the two long paths
===============================

Record 05 left the placed partition 55.5 ps short in ``func`` and ``bist``,
on three endpoints whose paths were long in the RTL. Two changes followed,
with no change to any flow setting:

- ``efe_dec_syndrome``: the zero test is registered as 16 group flags, each the
  NOR of 16 updated parity accumulators, and the 16 flags are ANDed after the
  register. The rotators and the 256-input OR no longer share a cycle, and the
  flag is ready at the same edge as before, so the pass timing is unchanged.
- ``efe_bist``: the read word is compared with the expected background in
  16-bit groups into registers, and the groups are ORed into ``fail_q`` in the
  next cycle. The engine drains one cycle longer (5,124 cycles for the four
  backgrounds).

The decoder's unit regression (reports against the model at limits 0 to 15,
restarts, resets, credit, noise phases, four-state runs) and the BIST unit
cases (44) passed on the changed RTL before the run.

``make place timing`` on eight threads, the same scripts as record 05::

    stage 2_1_global: wns -0.6 ps, tns -0.6 ps, hold -9.8 ps, cells 65208, area 9766.5 um2, flops 11081, slvt 2958, utilization 37.3%
    stage 2_place: wns 18.0 ps, tns 0.0 ps, hold -9.8 ps, cells 66078, area 10004.5 um2, flops 11081, slvt 3005, utilization 37.7%
    timing 2_place func: wns 18.0 ps, tns 0.0 ps, hold -9.8 ps
    timing 2_place shift: wns 5831.1 ps, tns 0.0 ps, hold -9.8 ps
    timing 2_place bist: wns 18.0 ps, tns 0.0 ps, hold -9.8 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 05
     - This run
   * - WNS ``func`` (ps)
     - -55.5
     - +18.0
   * - TNS ``func`` (ps)
     - -88.8
     - 0
   * - Cells placed
     - 66,538
     - 66,078
   * - Flops
     - 10,961
     - 11,081
   * - SLVT cells
     - 4.5%
     - 4.5%

The worst path is still the zero test, now from the shifter's output register
through the parity update and one 16-bit group (+18 ps, ideal clocks). The
104 group registers of the BIST compare account for the added flops. Hold is
not judged before the clock tree.
