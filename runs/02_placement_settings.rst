Global placement settings
=========================

Global placement of the first synthesis took 10 min 58 s (record 01), too long
for a CI flow that must end well within 20 minutes. Most of the time went to
the resizer's rebuffering inside each timing reweight (about 5 minutes each,
on one thread) and to routability iterations that all reverted to their
snapshot. Three settings were placed from the same floorplan database, each
followed by ``repair_design``:

.. list-table::
   :header-rows: 1

   * - Density
     - Timing reweights
     - Routability
     - Placement time
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - 0.60
     - two (default)
     - on
     - 658 s
     - -185.8
     - -14,294
     - 73,262
   * - 0.60
     - two (default)
     - off
     - 441 s
     - -160.6
     - -12,256
     - 73,394
   * - 0.50
     - one, at 30% overflow
     - off
     - 328 s
     - -169.0
     - -13,349
     - 73,831

A fourth trial made the timing repair virtual (``-keep_resize_below_overflow
0``). It took 342 s and left the long wires unbuffered (-1,275 ps before
repair), so it saves nothing.

The flow takes the last setting: it is the quickest and within 9 ps of the
best. Routability-driven placement is off because its iterations reverted
without gain here. At either density the cells fill about half of the band,
drawn towards the pins on the south edge and the macros' inner edges, and
leave the north of the band between the bank 0 macros nearly empty. The routing overflow is judged at
global routing instead, which has not been run yet.
