Delay target of the technology mapping
======================================

After record 03 the worst path of the noise source still ran through 22
levels of RVT cells (``u_noise.u_llr_odd.sample_q`` to ``gain_01``, -169 ps
placed). ABC had been given the whole period (``abc -D 1000``) and, by its own
estimate without flop overhead, derate or wire, found that path met. Its
sizing step then left the path in RVT and spent no SLVT there.

One snapshot of the RTL was mapped with three delay targets:

.. list-table::
   :header-rows: 1

   * - ``abc -D`` (ps)
     - Cells
     - Cell area (um2)
     - SLVT cells
     - WNS at floorplan (ps)
     - TNS at floorplan (ps)
   * - 1000
     - 63,893
     - 8,710
     - 4,552 (7.1%)
     - -118.3
     - -6,114
   * - 750
     - 63,893
     - 8,710
     - 5,640 (8.8%)
     - +110.8
     - 0
   * - 650
     - 63,893
     - 8,712
     - 7,244 (11.3%)
     - +187.3
     - 0

The structure is the same in all three. Only the sizing and the choice of
flavour differ, so the gain costs no area and 1.7 points of SLVT. The flow
takes 750 ps, which is the period less the flop's clock to output (80 ps),
setup (30 ps), uncertainty (30 ps), the 5% derate (50 ps) and an allowance of
60 ps for placed wire. A tighter target would spend SLVT, and its leakage,
on paths that already meet.
