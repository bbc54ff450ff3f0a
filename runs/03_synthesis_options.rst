Multipliers and carry chains in synthesis
=========================================

The worst paths of record 01 end in carry chains of ``MAJx2`` cells, which
the default mapping of Yosys builds as ripple carries. Two syntheses of one
snapshot of the RTL were compared at the floorplan, without wires:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
   * - plain (``synth``, ABC for 1000 ps)
     - 65,228
     - 18,536
     - -143.5
     - -7,745
   * - Booth multipliers (``-booth``), Han-Carlson carries
     - 65,538
     - 18,606
     - -144.4
     - -7,430

ABC restructures the carries for delay in either case, and the worst path
stays where it was (``u_noise.u_llr_odd.sample_q`` at -143.5 and -144.4 ps).
The flow keeps the plain synthesis. The long paths are the depth of the RTL's
single-cycle multiplies, which the RTL is to pipeline, and not a matter of
mapping.
