Top: routed on the finished partition
=====================================

The top was built again from synthesis to GDS on the finished partition of
record 25 (its routed database, GDS, LEF and one Liberty view a corner with
the clock files, each written in a session of its own). Those views differ
from the tree-stage views of record 23, so ``make top-cts`` rebuilt the top
from synthesis. Every stage ran by make on cores 8 to 11 at four threads
(``TOP_THREADS=4``), first with the flow of a3d238c, then with the changes
below; only the repair steps after the global route were started by hand
(see there). The RTL and the constraints were not changed.

Mode report at the global route
-------------------------------

The global route stage reads the ``func``, ``shift`` and ``bist`` constraints
one after another in its own session to report them. The functional
constraints give the scan and AXI4-Stream ports input delays with a reference
pin (``at_mean_arrival``), which OpenSTA can neither replace nor unset, so the
shift constraints stop on the first of them, and the functional exceptions
would have stayed in force in the later modes anyway. The top's report now
writes the stage's global-route parasitics as SPEF (one file a corner) and
times each mode at each corner in a session of its own, as sign-off does.
The shared report in ``flow/lib/common.tcl`` is unchanged, so the
partition's stage reports as before.

.. code-block:: text

   timing 4_1_grt func SS: setup -56.7 ps, hold -130.4 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt func FF: setup 160.1 ps, hold -127.4 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt shift SS: setup 827.0 ps, hold 34.9 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt shift FF: setup 884.1 ps, hold 9.9 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt bist SS: setup -56.7 ps, hold -130.4 ps, 5 slew and 0 capacitance violations
   timing 4_1_grt bist FF: setup 160.1 ps, hold -127.4 ps, 5 slew and 0 capacitance violations

The ``func`` and ``bist`` misses in these lines are the AXI4-Lite paths,
which the stage leaves to the steps after it (below).

Reset through the band
----------------------

With a3d238c the placed top missed setup by 512.5 ps at ``m_axis_tvalid``,
and by 190.9 ps at SS after the tree. The port's gate takes the synchronized
reset, and the path ran from the synchronizer at the south edge up the
western channel into the band and back down:

.. code-block:: text

   a3d238c, 2_place, SS, ideal clocks:
     u_clock_gen.u_reset_sync.stage_1/QN          at 378, 5       103.4
     _26408_ BUFx2 (synthesis)                    at 369, 4       149.1
     load_slew4700, wire4699                      at 366, 4; 304, 102   325.7
     wire4698 BUFx16f (9 loads)                   at 366, 195     463.7
     _26557_ BUFx4 (synthesis, 6 loads)           at 371, 198     511.1
     wire4489, wire4488, wire4487                 at 357, 195; 304, 57; 388, 5   872.6
     _30488_ NOR2x1, output151                    at 506, 5; 511, 5   1007.5
     m_axis_tvalid                                                1032.5   slack -512.5

Synthesis buffered the reset's fanout, and placement put its buffers at the
centroid of their loads, the collector in the band. The output gate at the
south edge, 130 um from the synchronizer, was a leaf of that tree. The
placement stage now removes the synthesis buffers below the synchronizer's
output (7 in this run) before ``repair_design``, which buffers the net on the
placed loads. The placed top's worst path is then the error log's
``release_select`` from ``m_axis_tready`` (-179.9 ps, as in record 23), and
``m_axis_tvalid`` meets by 11.0 ps at SS after the tree.

AXI4-Lite timing with two corners
---------------------------------

The flow's sessions load the SS and FF corners together. The AXI4-Lite clock
is generated on its gate's output, and in such a session it takes one
corner's latency up to the gate at the other corner too (sign-off's help on
closing, "Every kit"). On the tree stage's database of a3d238c, a session
with both corners and one with a single corner read the same paths very
differently:

.. code-block:: text

   a3d238c, 3_cts, placement estimate, func:
     SS and FF   setup -190.9 ps (tns -4,769.4), hold -207.5 ps
                 u_axil_slave.hold[2]/D setup -177.8 ps; u_axil_slave.write_strobe_full/D hold -207.5 ps
     SS alone    setup -190.9 ps (tns -286.8), hold +21.7 ps; u_axil_slave.hold[2]/D setup -2.1 ps
     FF alone    hold -24.6 ps at u_axil_slave.write_strobe_full/D

The AXI4-Lite setup miss of record 23 (``s_axil_aresetn``, -194.9 ps) and
its hold miss (-228.2 ps) were of this kind, and so were most of the scan
inputs' hold misses behind the AXI4-Lite registers. The tree stage had
repaired hold against them and added 3,951 hold cells. The paths that start
or end at ``axil_clk`` are now set false in the sessions of the tree and
global route stages (``flow/efe_top/cts.tcl``), and two steps after the
global route repair them with one corner loaded, setup at SS and then hold
at FF. The tree stage then added 1,981 hold cells and ended at -25.0 ps of
setup and +5.4 ps of hold on the paths that it times.

Global route and its repair steps
---------------------------------

The stage routed with no overflow (661,623 um) and repaired setup from
-125.1 to -5.2 ps and hold at both corners:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 661623 um
   global route: overflow 0
   [INFO RSZ-0032] Inserted 1039 hold buffers.
   stage 4_1_grt: wns -5.2 ps, tns -5.2 ps, hold 10.0 ps, cells 27468, area 4672.0 um2, flops 6185, slvt 2960, utilization 73.9%

The first repair step (``slew``) stopped on congestion again, as in record
20:

.. code-block:: text

   [INFO RSZ-0042] Inserted 17 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 3 tie TIEHIx1_ASAP7_75t_L instances.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same route in a session without the tie repair ended with no overflow
after five extra iterations, and with it 15 overflows were left after 50
(M2 8, M3 6, M6 1), all on the nets of six new ties at y = 306.04 um. Each
partition has two tied inputs (``cfg_addr[4]`` and ``cfg_addr[5]``), and
``repair_tie_fanout`` put the ties of the north row 2 um from those pins,
inside the blocks, which start at y = 306.00 um. The step now legalizes the
ties before its route, and every step then routed with no overflow. The five
steps were then run with the rule's own command lines on the stage's saved
database, since make took that database for current after the failed step,
and ``make top-route`` went on from their result.

.. code-block:: text

   stage 4_1_grt_slew: wns -90.4 ps, tns -210.2 ps, hold 6.1 ps, cells 27492, area 4674.7 um2, flops 6185, slvt 2960, utilization 73.9%
   stage 4_1_grt_shift: wns 822.3 ps, tns 0.0 ps, hold 10.3 ps, cells 27500, area 4675.3 um2, flops 6185, slvt 2960, utilization 73.9%
   stage 4_1_grt_func: wns 1.3 ps, tns 0.0 ps, hold 10.0 ps, cells 27641, area 4685.1 um2, flops 6185, slvt 2972, utilization 73.9%
   stage 4_1_grt_setup_slow: wns 0.3 ps, tns 0.0 ps, hold -130.5 ps, cells 27645, area 4684.6 um2, flops 6185, slvt 2981, utilization 73.9%
   stage 4_1_grt_hold_fast: wns 149.9 ps, tns 0.0 ps, hold 10.0 ps, cells 28374, area 4737.7 um2, flops 6185, slvt 2981, utilization 73.9%

Each step routes the whole design again, and the routes differ a little from
one session to the next: after the slew step's route the ``func`` step
started from -87.3 ps at ``bist_fail[4]``, and repaired it. The
``setup_slow`` line is the SS corner alone (its hold is the AXI4-Lite paths
before the last step), and the ``hold_fast`` line the FF corner alone. A
session with SS alone on the final global-route database, routed again, read
setup -20.7 ps (``u_axil_slave.rdata_q[18]`` from the collector, and -11.0
ps at the enable of the clock gate ``_30869_``) and hold +20.3 ps.

Slew after the steps: the ``slew`` step's session left two clock pins at
323.8 and 323.1 ps against 320 ps (``delaybuf_4_clk/A``,
``clkbuf_0_clonenet_1_net78/A``), the ``shift``, ``func`` and ``setup_slow``
sessions none, and the ``hold_fast`` session one pin at FF (``wire7319/A``,
375.2 ps). Record 16's 225 pins on placement buffers of 36 to 69 loads and on
one tie cell's column-long net did not recur, under the fanout bound of 16
and one tie a load; sign-off finds 10 pins over the limit (below). No step
repairs slew on clock nets.

Detailed route and finish
-------------------------

``make top-route`` then ran the detailed route on the steps' database, and
``make top-final`` the finish, the threshold-swap ECO, the net names and the
GDS (stream and merge with the partition's layout). The router ended with no
violation after 42 iterations in 51 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 595786 um.
   Total number of vias = 387234.
   [INFO DRT-0267] cpu time = 03:12:30, elapsed time = 00:51:39, memory = 13968.74 (MB), peak = 15256.62 (MB)
   eco: round 0 undone, hold would fall below its start; setup -129.5 ps, hold -182.5 ps
   names: 19 nets renamed that shared a name with an instance

The stage lines after the detailed route and the ECO's figures come from
sessions with both corners, which time the AXI4-Lite paths with the mixed
latency, so only sign-off's figures below are given for the routed top.

Sign-off without drc
--------------------

``signoff run signoff/efe_top.toml -j 4 --only`` with every check but drc
(``--out build/signoff_top_nodrc``) ran on the finished top:

.. code-block:: text

   OPEN  slack        41 of 54 items passed, 1233 s
           fail setup/func/SS: -0.053191 ns (at least 0), m_axis_tready to _30869_/ENA; 11 of 12711 endpoints miss, by 0.2584 ns in all
           fail output_setup/func/SS: -0.017819 ns (at least 0), u_bist_seq.bist_fail[0]$_SDFF_PN0_/QN to bist_fail[0]; 1 of 112 endpoints miss
           fail hold/func/FF: -0.059529 ns (at least 0), gen_partition[4].u_partition/rpt_data[58] to u_collector.data_q[314]$_DFF_P_/D; 154 of 12715 endpoints miss, by 5.887 ns in all
           fail hold/shift/SS: -0.098764 ns (at least 0), s_axil_wdata[28] to u_axil_slave.write_data[28]$_DFFE_PP_/D; 113 of 12715 endpoints miss, by 2.594 ns in all
           fail hold/shift/FF: -0.092311 ns (at least 0), s_axil_awaddr[8] to u_axil_slave.write_index[6]$_DFFE_PP_/D; 227 of 12715 endpoints miss, by 10.93 ns in all
   OPEN  electrical   10 of 19 items passed, 1230 s
           fail slew/func/SS: 10 pins over; worst wire7319/A 0.4798 ns (at most 0.32), wire4627/A 0.4372 ns (at most 0.32)
   OPEN  clocks       12 of 21 items passed, 1509 s
           fail port_skew/func/SS/axil_clk: 0.12558 ns (at most 0.1), u_axil_slave.rvalid_q$_SDFF_PP0_/CLK at 0.7291, mean 0.6035; 30 of 137 port registers over
           fail slew/func/TT: 147.59 ps (at most 60), u_axil_slave.write_data[26]$_DFFE_PP_/CLK; 6 of 6185 pins over
   FAIL  ir           2 of 3 items passed, 2332 s
           fail pending/*: nothing fails under the pending row efe_top:ir: remove the row

Every other check of the run passed or had nothing to judge: size,
design, structure, equiv, crossings, placement, grid, coverage, bench,
macros, parasitics, corners, rtl, lvs, power, constrained, exceptions, sdc,
gatesim, routing and mutants passed, and lock, frozen, rebuilt, antenna
and faults were N/A. The run took 53 minutes:

.. code-block:: text

   OPEN  levels       0 of 1 items passed, 0 s
           fail efe_partition: no run of its own has judged this GDS; see 'signoff help levels'
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_frame_cycles: 788.47 (at most 768)
   FAIL  record       7 of 19 items passed, 0 s
           fail setup_slack_ns: -0.053191, recorded as -0.090202 (within 0.02)
   SIGNOFF FAIL efe_top (not signed off): 21 passed; failed: ir, record; open: slack, clocks, electrical, levels, goals; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

Levels is open, since no run of the partition's own has judged its GDS in
this build folder, and goals on the frame rate, both under their pending
rows. The record check
compares with the figures of record 16 in ``runs/signoff.csv``, which this
partial run does not replace (12 figures differ, among them the die, now
the band's 900 x 500 um, and five bench figures are not in the file). The
drop check now passes its own items (VDD 0.58%, VSS 0.60% of the supply,
static, with ideal supplies at the 540 M9 pin shapes of each net), so
the check fails only on its pending row, which this record leaves in place.

The AXI4-Lite clock gate (``u_clock_gen.u_axil_gate.u_icg``, at 370, 218 um)
hangs on the collector's root buffer at the clk riser (600, 248 um), about
230 um away, and its clock pin sees 416.7 ps of slew at TT. That slew is
behind the clock slew of its registers (147.6 ps at TT) and their port skew
(125.6 ps at SS against 100 ps). It also makes those registers late against
the scan clock's mean arrival, from which the shift constraints count the
AXI4-Lite inputs, where the shift hold misses lie. The worst ``func`` hold
miss at FF is a partition's output into the collector, where the collector's
registers are clocked 287 ps after the partition's pin:

.. code-block:: text

   sign-off, func, FF:
     gen_partition[4].u_partition/clk       0.2008   (trunk)
     gen_partition[4].u_partition/rpt_data[58]   0.4375   (the view's clock to output, 236.7 ps)
     clock_collector_delay7300/Y HB4xp67    0.1708   144.1 ps
     clock_clone_1__30821_/Y BUFx4          0.3377   151.2 ps, on the collector root's 55.6 fF net
     u_collector.data_q[314]/CLK            0.4881
     slack                                 -0.0595

The collector is balanced at SS to the partition's registers (its pins plus
the views' 259.7 ps). At FF the partition's registers sit at about 388 ps
(the pin plus the fast view's mean of 187.7 ps) and the collector's at about
488 ps: the delay cell and the weak buffer that the stage left from the tree
builder's clone of the clock mux keep more of their delay at FF than the
partition's own tree does. The flow's last session at FF on the global route
put the latest of the top's registers at 356.3 ps and read hold at +10.0 ps;
sign-off puts this register at 488.1 ps. The cause of that difference
between the global route's estimate and the extracted tree was not traced.
``wire7319`` is the end of a 230 um hop from the eastern channel (595, 106
um) into the band (454, 195 um), which the flow's sessions read at 375 ps at
FF at the most; the router's detours and extraction took it to 479.8 ps at
SS. Neither was fixed in this run.

.. list-table:: Top flow and sign-off, record 23 against this run (ps)
   :header-rows: 1

   * - Figure
     - Record 23 (tree-stage views)
     - a3d238c on the finished views
     - This run
   * - placement WNS, SS, ideal clocks
     - -512.7
     - -512.5 (``m_axis_tvalid``)
     - -179.9 (``release_select`` from ``m_axis_tready``)
   * - tree stage, both corners: setup, TNS, hold
     - -204.4, -5,000.6, -228.2
     - -192.8, -4,767.0, -207.5
     - -25.0, -86.5, +5.4 (``axil_clk`` paths false)
   * - tree stage, SS alone: setup (TNS); FF alone: hold
     - not read
     - -190.9 (-286.8); -24.6
     - -40.1 (-168.8); -82.9 (AXI4-Lite paths, repaired after the global route)
   * - hold cells after the tree stage, cells
     - 4,019, 28,438
     - 3,951, 28,368
     - 1,981, 26,369
   * - global route stage: overflow, setup, hold
     - 0, -210.2, -94.4
     - not run
     - 0, -5.2, +10.0
   * - repair steps after the global route
     - not run
     - not run
     - all five, no overflow; SS alone -20.7 setup, +20.3 hold on the last database; FF alone +10.0 hold
   * - modes reported at the global route
     - func only (stopped on shift)
     - not run
     - every mode at SS and FF
   * - detailed route: violations, wire
     - not run
     - not run
     - 0, 595,786 um
   * - sign-off setup at SS (func, bist)
     - not run (record 16: -90.2)
     - not run
     - -53.2, 11 endpoints; output -17.8
   * - sign-off hold, func at FF; shift at SS
     - not run (record 16: -11.1; -59.1)
     - not run
     - -59.5, 154 endpoints; -98.8, 113 endpoints
   * - sign-off slew pins at SS over 320 ps
     - not run (record 16: 225)
     - not run
     - 10, worst 479.8
   * - cells, final
     - not run (record 16: 28,754)
     - not run
     - 28,374

Not run or not checked
----------------------

- drc was not run, so the GDS has no deck check in this record.
- Timing is open at sign-off: setup at SS (-53.2 ps at the clock gate
  ``_30869_``'s enable from ``m_axis_tready``, and -17.8 ps at
  ``bist_fail[0]``), hold in ``func`` at every corner (worst -59.5 ps at FF,
  partition 4's ``rpt_data[58]`` into the collector's ``data_q[314]``) and in
  ``shift`` (-98.8 ps at SS at the AXI4-Lite inputs). The flow's last
  sessions on the global route read hold +20.3 ps at SS and +10.0 ps at FF in
  ``func``; the loss to the extracted layout was not traced. The ``shift``
  step ran before the setup steps, whose moves may have undone its hold
  buffers; no step checks ``shift`` after them.
- The AXI4-Lite gate's clock wire from the collector's root (416.7 ps of
  slew) and the long ``wire7319`` hop are open, and no step repairs slew on
  clock nets.
- Each repair step routes the whole design again, so its figures hold for
  its own route only. The flow's stage lines after the detailed route time
  the AXI4-Lite paths with both corners' latency mixed.
