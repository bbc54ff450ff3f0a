Top: the band's clock tree and global route
============================================

Run record 17 left the band's tree stage at ``wns -1027.4 ps, tns -78026.8
ps, hold -836.6 ps, cells 35334``, with 4,294 hold endpoints and 12,442 hold
buffers. The stage was run again from record 17's placed band
(``2_place.odb``, unchanged), the partition's views of record 16 and the
top's netlist of record 16, by the stage's own command on cores 8 to 11 at
four threads (``BLOCK=efe_top THREADS=4 taskset -c 8-11 openroad -threads 4
-exit -no_init flow/stages/cts.tcl``). Make was not used, since it would have
synthesized the top again from the RTL after record 16. Runs A and B wrote to
scratch folders beside the build, and run C is the build's database.

The partition's views of record 16 come with no clock file, so
``build/efe_partition/efe_partition_slow_clock.csv`` was written by hand
(``slow,254.4,230.0,338.0``). The mean of 254.4 ps is the midpoint of the
slow view's clock tree paths (196.0 and 312.8 ps, the arcs that its timing
model carries). The earliest and latest registers, 230 and 338 ps behind the
pin, are the figures of ``make clock-insertion`` on the routed partition in
run record 16, which measured their mean at 313 ps. No file was written for
the typical and fast corners, which the stage does not read.

Causes
------

The AXI4-Lite clock gate had a clone. The tree builder clones a gate whose
registers stand in two clusters (``clone_1_u_clock_gen.u_axil_gate.u_icg``,
with 39 registers, the forwarded clock's port buffer and one of the RTL's
gates), and the setup repair before the tree did the same in record 17
(``RSZ-0049``). The constraints define ``axil_clk`` on the gate's output
alone, so the clone's registers counted as core registers and the port buffer
carried no clock. ``axil_clk_out`` then had no path from its master, and
every AXI4-Lite input was timed from a clock of no latency, 833 ps ahead of
its register.

.. code-block:: text

   record 17, 3_cts.odb, placement estimate:
     [WARNING STA-1062] generated clock axil_clk_out source pin axil_clk_out missing paths from master clock axil_clk.
     s_axil_wvalid -> clone_1__28491_/ENA (clock gating check, axil_clk)   -587.6 (VIOLATED)
     s_axil_wdata[25] -> u_axil_slave.write_data[25]$_DFFE_PP_/D             -387.6 (VIOLATED), behind 34 hold buffers
     net axil_clk_out: driver output77, input on clknet_1_0__leaf_clonenet_1_net77

The placement estimate took the trunk at M5's minimum width. ``flow/efe_top/
clock.tcl`` estimates clock wires on M5 (19.3 ohm/um at 24 nm), while the
trunk carries its rule of 0.12 um on M4 and M5, where the global route put
it. The wire capacitance agreed (75 and 78 fF on the riser) and the
resistance did not. Balancing corrected its own view by offsets taken from a
global route, but the repairs after it see the estimate alone, which put
partitions 0 and 3 about 110 ps later against the collector than the other
partitions.

.. code-block:: text

   record 17, 3_1_tree.odb, wire delay from driver to load at SS:
                                    placement   global route   length, layers
     riser, root to the heads         221.0          58.7      248 um up, M5 272 um and M4 169 um
     riser, root to clkbuf_0          270.6          71.0
     branch 0, head to repeater        71.0          21.9      226 um, M4
     branch 0, repeater to the leaf   108.9          31.0      226 + 56 um, M4 231 um and M5 58 um

The hand-set target added 59 ps to the collector against the partition's
view. With the target taken from the clock file the collector needed no
delay cell before the partitions' registers (run A: collector at 523.5 ps,
partition registers at 533.7 ps), where record 17 had added four. This cause
was not run alone: run A also has the clone merged.

The hold margin of 20 ps, raised from 10 in record 17, binds at the top's
scan inputs, whose paths carry no logic. In run C, at 10 ps, 3,479 of the
5,614 hold cells still stand before the collector's scan inputs: the 825
neighbour pairs whose capture clock is 10 to 110 ps behind their launch at
FF took 2,280 of them, since the chain of ``flow/efe_top/scan.tcl`` walks
rows across the tree's leaf clusters. About 1,000 more stand on AXI4-Lite
paths that the two-corner session mistimes. There the forwarded clock reaches
its port at 596.6 ps at FF while its registers are clocked at 302.8 ps, since
a generated clock takes the slow corner's latency up to its gate. Sign-off
times one corner a session and does not see it.

.. code-block:: text

   run C, 3_cts.odb, hold at FF with the mode pins held:
     u_axil_slave.rdata_q[9] -> s_axil_rdata[9]     clock axil_clk 302.8, axil_clk_out 596.6     -6.5 (VIOLATED)
     u_axil_slave -> s_axil_arready                                                             -175.6
     u_collector -> u_axil_slave, 69 endpoints                                                  -120.8
     u_collector -> u_collector, 287 endpoints                                                  -47.1

Fixes
-----

- ``flow/efe_top/cts.tcl``: the repair before the tree runs with
  ``-skip_gate_cloning``. A ``set_dont_touch`` on the gate did not stop that
  repair from cloning it. After the tree builder, ``merge_gate_clones``
  moves each clone's loads back onto the gate's own net and removes the
  clone, and the balancing stops if a clone is left.
- The same file estimates clock wires at the trunk's rule once the trunk is
  built (``set_wire_rc -clock -resistance 0.00386 -capacitance 0.19``, M5 at
  0.12 um). A session on record 17's tree tried four settings against its
  global route. The trunk's rule brought every trunk group within 4 ps of it
  and left the collector's own tree, which keeps the default rule, 16 to
  25 ps early.
- The target is the mean in ``efe_partition_slow_clock.csv`` beside the
  views, and the stage stops if the file is missing or has no figure for the
  slow corner (seen on a missing file, a file without a slow row and an
  empty mean). ``make`` counts the file among the tree stage's inputs.
- ``flow/efe_top/setup.tcl``: hold margin 10 ps. After the global route the
  partitions' inputs keep 20 ps, through a hold uncertainty of 18 ps at their
  clock pins in the repair's ``func`` step (``flow/efe_top/route.tcl``). A
  session on run B's database showed that pin uncertainty in the timer's
  required time.

.. code-block:: text

   run B, estimate at the trunk's rule, 3_1_tree to balancing:
     clock: clk at 535.0 ps by global_route, 16.1 over the placement estimate
     clock: slot_0 at 283.4 ps by global_route, 3.1 over the placement estimate
     clock: slot_1 at 223.5 ps by global_route, 0.9 over the placement estimate
     clock: partition's tree at SS from its views: mean 254.4 ps, earliest 230.0, latest 338.0
     clock: balanced, partitions in slot 0 at 294.1 ps, their registers at 548.5, the latest at 632.1
     clock: balanced, partitions in slot 2 at 303.9 ps, their registers at 558.3, the latest at 641.9
     clock: balanced, collector registers at 553.9 ps

Tree stage
----------

.. list-table:: Tree stage, SS setup and hold over both corners, placement estimate
   :header-rows: 1

   * - Run
     - Changes
     - WNS
     - TNS
     - Hold
     - Hold endpoints
     - Cells after the tree's repairs
     - Cells
   * - record 17
     - 313 ps target, clone kept, minimum-width estimate, hold margin 20 ps
     - -1027.4
     - -78026.8
     - -836.6
     - 4,294
     - 12,479
     - 35,334
   * - A
     - 254.4 ps target from the file, clone merged
     - -51.7
     - -217.4
     - -219.5
     - 5,242
     - 10,683
     - 33,538
   * - B
     - A, estimate at the trunk's rule
     - -46.3
     - -147.2
     - -165.6
     - 4,337
     - 8,489 (8,434 hold cells)
     - 31,344
   * - C
     - B, hold margin 10 ps
     - -46.1
     - -89.4
     - -175.6
     - 2,285
     - 5,669 (5,614 hold cells)
     - 28,524

The cells after the tree's repairs are the stage's count less that of
``3_1_tree`` (22,855). ``RSZ-0032`` reports insertions, not cells (384 in
run C for 5,614 cells named ``hold*``).

In run C the partitions' clock pins stand at 292 to 304 ps at SS on the
global route, their registers at 546 to 558 ps on the view's mean and at
630 to 642 ps on the latest register, and the collector's registers at
554 ps. The insertion over both levels is therefore about 642 ps against the
600 ps budget. The collector's own registers spread over 153 ps on the
estimate (409 to 562 ps), the earliest being those behind the RTL's gates of
the error histogram's bins.

Global route
------------

The global route stage ran on run C's database (``flow/stages/grt.tcl``, by
the stage's command as above). The router ended with no overflow (738,155 um
of wire), and the stage's repairs found 143 setup and 1,205 hold endpoints.
The stage wrote ``4_1_grt.odb`` and then stopped in its report of every mode,
which reads the three constraint files in one session:

.. code-block:: text

   stage 4_1_grt: wns -36.5 ps, tns -80.6 ps, hold -64.9 ps, cells 31451, area 4665.8 um2, flops 5320, slvt 2954, utilization 73.9%
   timing 4_1_grt func: setup -27.7 ps, hold -64.9 ps, 9 slew and 0 capacitance violations
   Error: efe_top_shift.sdc, 36 scan_in[3] already has an input delay with a reference pin, which OpenSTA can't replace or unset

The figures below come from that database in a session of its own, routed
globally once more (``build/trial_clock/grt_figures.tcl``, not committed),
which stopped on the same error at ``shift``, so ``shift`` was read in a
third session. Hold is given at FF in the
two-corner session.

.. list-table:: Band at the global route, run C after the stage's repairs
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func`` and ``bist``, SS
     - -37.0 ps
   * - worst setup from a partition's output into the top's registers, SS
     - +22.5 ps (partition 2's ``scan_out[0]`` to partition 3's ``scan_in[0]``); into the collector +267.5 ps at ``u_collector.valid_q[0]``
   * - hold, ``func`` and ``bist``, FF
     - -46.6 ps at ``s_axil_arready`` (AXI4-Lite outputs), -29.9 ps at the AXI4-Lite registers' scan inputs, -2.8 ps at the collector's scan inputs
   * - hold, ``func`` and ``bist``, SS
     - -0.3 ps at a collector scan input
   * - ``shift``, in a session of its own (``build/trial_clock/shift_figures.tcl``)
     - setup +628.2 ps, hold +7.4 ps at FF (partition 4's ``rpt_valid`` to ``u_collector.valid_q[4]``), 10 slew violations
   * - slew and capacitance violations
     - 11 and 0
   * - partitions' clock pins, SS
     - 290.9 to 303.9 ps
   * - partitions' registers, SS (pins plus the file's mean, latest)
     - 545 to 558 ps, latest 642 ps
   * - collector's registers, SS
     - 438.8 to 588.4 ps, mean 554.3 ps (spread 149.5 ps)
   * - AXI4-Lite registers, SS
     - 445.9 to 557.7 ps
   * - skew over both levels, SS
     - about 203 ps (438.8 to 642 ps)
   * - cells
     - 31,451 (2,927 more than the tree stage)

The repair steps of ``flow/efe_top/grt_repair.tcl`` were started after the
stage. The first (``slew``) stopped in ``repair_tie_fanout`` on a floating
point exception in ``dpl::Opendp::pointOffMacro``, while it placed the first
new tie cell: nothing in that session had set up the legalizer. With
``detailed_placement`` first the ties were placed (18 ``TIELOx1`` and 6
``TIEHIx1``), and ``repair_design`` then stopped on ``EST-0104`` (inconsistent
parasitics state), since the new tie nets had no global route. The step now
places the ties ahead of its global route. Run so, its global route of the
whole design stopped on congestion (``GRT-0116``, ``route_globally`` has no
``-allow_congestion``), where the stage's own route of the same database
had ended with none. The cause was not traced, and the ``shift`` and
``func`` repair steps were not run, so the band has no database past the
stage at the global route.

Not run or not checked
----------------------

- The repair steps after the global route did not run to the end (tie
  repair, then congestion in the slew step's global route), and detailed
  routing, finish and sign-off were not run.
- ``report_modes`` stops at the global route stage on the shift constraints
  when it reads them after ``func`` in one session, so ``make top-route``
  stops there too. The stage's database is written before that.
- The target alone (313 against 254.4 ps with everything else fixed) was
  not run. The file's mean is the midpoint of the old view's arcs, not a
  measured mean, and ``make clock-insertion`` measured 313 ps on the same
  partition, so the collector may be 59 ps early against the partition's
  registers in flat timing. The partition's new views and their clock file
  settle it.
- The hold cells stay in the thousands. Chains stitched by leaf cluster, or
  delay cells ahead of the early gated subtrees, would remove most of those
  at the scan inputs. Hold repair of the AXI4-Lite paths one corner a
  session would remove the rest. None was tried.
- The insertion over both levels (about 642 ps) and the collector's spread
  (153 ps) miss their budgets.
- The figures are the flow's, on the placement estimate and the global
  route, and nothing was extracted.
