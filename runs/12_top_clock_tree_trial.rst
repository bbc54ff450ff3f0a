Top clock-tree trial
====================

The top flow (``flow/efe_top``) was run through floorplan, placement and its
clock tree against the partition views of record 11 (six partitions, die 1000
x 400 um), with four threads beside the partition's own runs. The build
folder of that trial was lost with its machine, so the figures below are the
ones read from its logs at the time, rounded, and no report lines are kept.

.. list-table::
   :header-rows: 1

   * - Quantity at SS after the tree
     - Trial
     - Budget
   * - Latency at the partitions' clock pins
     - about 650 ps
     - 280 ps (trunk share)
   * - Latency at the collector's registers
     - about 936 ps
     - 600 ps with the partition's tree
   * - Worst hold slack
     - about -668 ps
     - 0

The trunk is more than twice its share, and the collector's registers sit
far behind the partitions' pins, so hold between them fails by most of the
difference. The cause was not diagnosed in that trial. The top was not
routed, so no top sign-off run exists, and every layout check of the top is
listed as not run in ``signoff/pending``.
