Hand-off analyses on the finished databases
===========================================

The analyses that the hand-off needs beside sign-off were written as make
targets and run on copies of the finished databases of run record 16
(partition ``final.odb`` md5 bd39ccbd, ``final.v`` md5 ccf50b59; top
``final.odb`` md5 0eb10534, ``final.v`` md5 e57e6cba) and on the power
reports of the sign-off runs of records 15 and 16. Every script prints the
databases that its figures rest on, so a rebuild gives new figures from the
same targets.

IR drop at 1.25 times peak
--------------------------

``make ir-drop`` solves each supply net of each level with OpenROAD's PSM,
every instance at 1.25 times its power over the peak window of the level's
sign-off run. The partition is fed at the points of
``signoff/efe_partition.sources.toml`` and the top at its 480 M9 pad strips
of each net. M8, M9 and the pad layer take M7's sheet resistance and V9 takes
V8's, since the kit gives them none. Each SRAM draws its Liberty power plus
the specification's 4 or 2 mW, so the figures are estimates. At 1.0 x the
same analysis gives sign-off's own figures (0.91% and 1.24% in the partition,
3.62% and 5.17% at the top).

::

  efe_partition  VDD       7.92         1.13     1.25  clkbuf_1_1_0_clonenet_1_memory_clk
  efe_partition  VSS      10.86         1.55     1.25  u_rf_min.u_rf
  efe_top        VDD      31.70         4.53     1.75  gen_partition\[0\].u_partition
  efe_top        VSS      45.22         6.46     1.75  gen_partition\[3\].u_partition
  both levels    VDD                    5.66     3.00
  both levels    VSS                    8.01     3.00

``runs/ir_drop_1p25.png`` (written by ``make ir-drop``) maps VSS, the worst
net, at both levels. The top's drop is largest at the partitions' pin edges
along the horizontal channel. ``make ir-drop-fails`` feeds the partition at
every tenth source point and finds 6.81% on VSS against 1.55%.

BIST, scan shift and four-state on the final netlists
-----------------------------------------------------

``make bist-netlist`` builds the top's testbench on the top's final netlist
with every partition's final netlist (Verilator, the partition as a
hierarchical block, 23 minutes and 2.4 GB). At 1.0 GHz March C- with all four
backgrounds (5,132 cycles) and with each alone (1,295 cycles) finds no fault,
and a stuck-at-0 in ``u_rf_sign`` of partition 2 sets ``BIST_FAIL`` bit 22
alone. ``make bist-netlist-fails`` expects bit 30 for that fault and fails.

``make scan-shift`` passed on both final netlists: chains of 2,884, 2,884,
2,884 and 2,885 (inverting) flops in the partition and 18,633, 18,633,
18,633 and 18,639 flops, all inverting, at the top.

``make four-state`` passes on the RTL and fails on the final netlists of both
levels (Icarus, 7 minutes, 6.9 GB): ``scan_out`` alone is unknown in 66
samples after reset, the last at 81 ns, because the chain tail flops have no
reset. The RTL ties ``scan_out`` low, which is why the RTL run passes.

Idle-to-peak power
------------------

``make idle-power`` now builds the bench on both final netlists with every
partition inlined, since Verilator's SAIF writer stops on an assertion in a
hierarchical model (55 minutes and 9.9 GB to build), runs ``test=idle``
(window 6,488 to 10,496 ns) and ``test=peak`` (1,080 to 6,346 ns) twice each
(about 275 s for each test) and writes SAIF over each window. OpenSTA's SAIF
reader then stopped on the file (nets listed after child scopes, net names
with ``$`` and ``/``), and the rewrite of the file that was to fix this
did not finish in the session. No gate-level figure was measured, and the
3.4% of record 16 (RTL activity) remains the only one.

Hand-off views
--------------

``make views`` wrote 26 views of both levels into ``build/handoff/`` with
``MANIFEST.txt``: GDS, LEF, Liberty at SS, TT and FF, the netlist without
(79,625 and 28,760 instances) and with physical cells (261,538 and 273,086),
SPEF of each corner (one rule set, so equal files) and the SDC of each mode.
The flow's partition views are now ``make partition-views``.

Not run or open
---------------

The gate-level idle power is open. The SDC views are OpenSTA's rewrite at SS.
The databases are those of record 16, built with the earlier AXI4-Lite clock
divider. No own check was run on a database rebuilt after this record.
