Timing repair on the placed partition
=====================================

The placement flow stops at ``repair_design`` and legalization, so the three
failing endpoints of record 05 stand as the RTL leaves them. To see how far
they are from closing, ``repair_timing -setup`` was run once on
``2_place.odb`` in a scratch session, with the functional constraints and
placement parasitics. It is not a flow stage.

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT cells
   * - ``2_place``
     - -55.5
     - -88.8
     - 66,538
     - 2,974
   * - after ``repair_timing``, 17 s
     - +1.5
     - 0
     - 66,539
     - 3,001

Twenty-seven swaps to SLVT and one buffer close the three paths, so the
repair after the clock tree can be expected to close them as well. They keep
no margin for the tree's skew, though, and the zero test of
``efe_dec_syndrome`` and the compare of ``efe_bist`` remain listed for the
RTL to pipeline.
