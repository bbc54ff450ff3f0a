Top: the new flow routed, its parasitics read right, a routed hold ECO and sign-off
====================================================================================

This record finishes the top of record 29, which had stopped in its
detailed route, and takes it through sign-off. The run continued from
record 29's global route (``build/efe_top/4_1_grt.odb``, flow of b05bfa4 on
record 27's partition views) with ``make top-final TOP_THREADS=8``. Its
first finish read the routed top on broken parasitics; the causes were
found, the flow was changed (2581019), and the finish was run again from the
routed database through a new hold ECO stage.

Detailed route
--------------

The detailed route on the new grid (pads' M9 strips, the partitions' M7
grid every 2.5 um, 1.5 um M8) converged without a marker in 30 iterations
and 23.5 minutes at eight threads (peak 13.4 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10663.
   [INFO DRT-0199]   Number of violations = 2587.
   [INFO DRT-0199]   Number of violations = 1852.
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 16.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The trunk's nets read broken
----------------------------

The first finish printed figures that no path could explain:

.. code-block:: text

   stage 4_2_route: wns 178.1 ps, tns 0.0 ps, hold -224.5 ps, ...
   stage final: wns 210.4 ps, tns 0.0 ps, hold -222.4 ps, ...
   eco: start setup -201.1 ps, hold -247.6 ps, target 10.0 ps
   eco: round 0 swapped 140 cells to SLVT, setup -7.8 ps, hold -247.6 ps
   eco: end setup 11.9 ps, hold -247.6 ps, 150 cells swapped

The threshold swap's session logged a thousand ``STA-1652`` warnings on
reading the extraction, such as ``pin clock_trunk_1_3:32 not found``. The
tree stage names each trunk buffer and its output net alike
(``clock_trunk_1_3``), and the feed buffers and delay cells of the clock
likewise. A SPEF reader takes the internal node ``clock_trunk_1_3:32`` of such
a net for a pin of the instance of that name, so OpenSTA dropped those nodes
and timed the trunk on broken parasitics. The names step at the end of the
flow renamed the 38 nets (suffix ``_net``) only for the Verilog reader, after
every session that reads the extraction had run. Sign-off itself reads the
renamed database, so its earlier figures were not affected; the flow's own
figures after the route were (record 29's ``timing 4_1_grt ...`` lines, with
hold at -134.1 ps, came from the same kind of SPEF and are not to be
trusted).

On the renamed database with its own extraction, one corner a session
(``final.spef``, func, as sign-off reads them), the first finish read setup
+11.9 ps at SS and hold -40.1 ps at FF, and no slew violation. The worst hold
path ran from ``u_command.cfg_wr[2]`` into partition 2, whose register was
clocked at 210.2 ps against 263.9 ps at the partition's pin: the threshold
swap had moved four of the collector's balancing delay cells
(``clock_collector_delay7842`` HB4xp67 and three BUFx2) from RVT to SLVT. The
swap walked the whole path, launch clock included, and its session, with both
corners loaded, read the AXI4-Lite paths at -200 ps of setup that a session of
one corner does not have (record 29, ``flow/efe_top/cts.tcl``), so it chased
paths that do not miss.

Changes (2581019):

- ``flow/efe_top/net_names.tcl``: the renaming is a procedure; the routed hold
  ECO renames the nets before its extraction, and every session of the ECO
  reads its SPEF strictly (a ``STA-1652`` stops it).
- ``flow/efe_top/eco_hold.tcl``, a hold ECO on the routed database, one
  corner a session: the misses at FF in func and in shift are counted in
  sessions of their own, the buffers go in at SS where setup keeps 15 ps, the
  new cells are legalized, the block is routed again on the kept guides, and
  hold at FF is read back. The partition's ECO loads both corners, which the
  top cannot do for the AXI4-Lite clocks.
- ``flow/stages/eco_swap.tcl``: a cell that drives a clock net is never
  swapped, and ``SWAP_CORNER=slow`` limits the top's swap to SS. The
  partition's run of record 27 swapped four cells, none on a clock net, in one
  round, so the same script gives it the same result; its build was therefore
  not run again.

The routed hold ECO and the finish
----------------------------------

.. code-block:: text

   eco_hold: hold_func func at fast, start setup 122.7 ps, hold -6.2 ps
   eco_hold: hold_func, 11 endpoints, 12 buffers, hold 5.1 ps after them
   eco_hold: hold_shift shift at fast, start setup 921.5 ps, hold -3.9 ps
   eco_hold: hold_shift, 1 endpoints, 1 buffers, hold 6.6 ps after them
   eco_hold: fix func at slow, start setup -17.2 ps, hold 16.2 ps
   eco_hold: 12 buffers on 11 endpoints, 0 short of their count for setup; setup -17.2 ps at SS
   eco_hold: end at SS setup -15.7 ps, hold 15.2 ps, 12 buffers, 0 router markers
   eco_hold: check_func func at fast, start setup 124.3 ps, hold 4.6 ps
   eco_hold: check_shift shift at fast, start setup 921.5 ps, hold 6.7 ps
   eco: start setup -15.7 ps, hold 15.2 ps, target 10.0 ps
   eco: round 0 swapped 7 cells to SLVT, setup 13.3 ps, hold 15.2 ps
   names: 0 nets renamed that shared a name with an instance
   eco_hold: check_func on final at FF, setup 129.0 ps, hold 4.6 ps
   eco_hold: check_shift on final at FF, setup 921.5 ps, hold 6.7 ps

On the routed database, before any swap, the worst FF hold was -6.2 ps
(eleven endpoints: AXI4-Lite inputs, ``cfg_wr`` into partition 2 and scan
inputs of the collector), not the -40.1 ps that the broken swap made. The
hold steps' lines that name each endpoint print its slack in seconds as if in
picoseconds (0.0 ps); the fault is in the log line alone and was corrected
after the run. The ECO's full detailed route took 25 iterations and left no
marker. The finish stage's own line (``hold -222.4 ps``) still comes from a
session with both corners, which mistimes the AXI4-Lite clocks; the figures
that count are those of one corner a session above and sign-off's.

Sign-off
--------

``signoff run signoff/efe_top.toml -j 8 --record`` ran on this top with the
partition of record 27 in the build. Its first start, on the shift
constraints of record 29, read every mode's setup and the functional modes'
hold met, and hold in shift missed:

.. code-block:: text

   fail hold/shift/SS: -0.19137 ns (at least 0), s_axil_wdata[28] to u_axil_slave.write_data[28]$_DFFE_PP_/D; 72 of 12715 endpoints miss
   fail hold/shift/FF: -0.14644 ns (at least 0), s_axil_wdata[28] to u_axil_slave.write_data[28]$_DFFE_PP_/D; 73 of 12715 endpoints miss

The shift constraints timed the AXI4-Lite ports against the scan clock's mean
arrival at the top's registers (sign-off took
``u_collector.u_hist_syn.gen_bin[11].value[34]`` at 765.6 ps at SS as the
reference), while the AXI4-Lite registers sit behind the gate's branch, at
about 1,040 ps. The flow's shift sessions had read hold met (+30.7 ps at SS
before the ECO, +6.7 ps at FF after it), because they read the constraints
before the parasitics, and the constraints choose the register nearest the
mean on the arrivals of the moment: the flow's sessions and sign-off picked
different reference registers. The bridge launches on the forwarded clock in
every mode, and the shift constraints said that these ports are "timed as in
the functional mode", where they count from ``axil_clk_out`` at its pin. The
shift constraints now do the same for the AXI4-Lite ports (94a3a62); the
stream's ready and the status outputs stay on the scan clock's mean. That
start was stopped after its IR check, which read 1.24% on VDD and 1.35% on
VSS, and the run was started again on the new constraints:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 734 s
   FAIL  electrical   19 of 20 items passed, 735 s
           fail pending/*: nothing fails under the pending row efe_top:electrical: remove the row
   FAIL  slack        54 of 55 items passed, 737 s
           fail pending/*: nothing fails under the pending row efe_top:slack: remove the row
   FAIL  macros       7 of 8 items passed, 747 s
           fail pending/*: nothing fails under the pending row efe_top:macros: remove the row
   OPEN  clocks       12 of 21 items passed, 1146 s
           fail port_skew/func/SS/axil_clk: 0.13739 ns (at most 0.1), u_axil_slave.rvalid_q$_SDFF_PP0_/CLK at 0.8011, mean 0.6637; 45 of 137 port registers over
           fail slew/func/TT: 180.45 ps (at most 60), u_axil_slave.write_data[26]$_DFFE_PP_/CLK; 6 of 6185 pins over
   FAIL  sdc          29 of 30 items passed, 1147 s
           fail uncertainty/shift: axil_clk_out: no [[timing.clock]] gives uncertainty_ns (the SDC has [hold, setup] = [0.008, 0.03])
   PASS  lvs          7 of 7 items passed, 1569 s
   FAIL  ir           2 of 3 items passed, 2207 s
           fail pending/*: nothing fails under the pending row efe_top:ir: remove the row
   PASS  routing      6 of 6 items passed, 2846 s

   PASS  drc          3 of 3 items passed, 6382 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL efe_top (not signed off): 21 passed; failed: macros, ir, slack, electrical, sdc; open: clocks, levels, goals

The run took 106 minutes at eight jobs beside the own checks, 59 of them in
DRC, which found no marker in its 900 windows. Its figures are in
``runs/signoff.csv`` (setup slack 13.3 ps, hold slack 4.6 ps, 644.76 mW).

Slack, slew, capacitance, the partition's abstract and the drop all pass
now; their checks fail only on the pending rows of the earlier records,
which the run had read at its start and which were removed during it. The
worst slack of each mode and corner:

.. list-table:: Sign-off slack, top of record 30 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +13.3
     - +84.6
     - +124.8
     - +15.2
     - +9.2
     - +4.6
   * - shift
     - +877.0
     - +906.5
     - +921.5
     - +15.2
     - +9.2
     - +4.6

The drop matches ``make top-ir-levels`` on the floorplan (record 29) to the
third decimal: 1.24% on VDD (8.68 mV) and 1.35% on VSS (9.45 mV), against
the 1.4% share and record 28's 1.82% and 2.16%.

The ``sdc`` check now times ``axil_clk_out`` in shift and found no limit for
that clock in that mode. The project's configuration gave its limits in func
and bist only; an entry for shift with the scan clock's period and the same
uncertainty was added (f15a90d). The release run below reads it.

The AXI4-Lite clock's slew comes from one leaf net:
``clkbuf_2_1__f__17485_`` stands in the band at y = 153 um and drives eight
clock pins, seven of them AXI4-Lite port registers placed beside the pins on
the south edge, 136 um away. They hang on the synthesis clock gate ``_30899_``
behind the AXI4-Lite gate, whose small tree the builder put in the band. Their port skew is set at SS by ``u_axil_slave.rvalid_q``, clocked at
801 ps against the AXI4-Lite registers' mean of 664 ps. A
leaf of their own beside the registers was not tried in this run.

Own checks
----------

The project's own checks ran by their make targets on the final databases of
records 27 (partition) and 30 (top), beside the sign-off run, with sign-off's
parasitics and power of the top's run:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Target
     - Result
     - Figure
   * - ``scan-shift``
     - pass
     - partition chains of 2,983 (inverting) and 2,984 flops, top chains of 19,444 to 19,451 flops, each shifts a pattern out after exactly its length
   * - ``four-state``
     - pass
     - RTL and both final netlists, both divider values: no unknown control output after 407 and 408 cycles, every ``axil_clk_out`` period 2.0 ns
   * - ``bist-netlist``
     - pass
     - March C- with all four backgrounds together and each alone at 1.0 GHz on the top's and every partition's final netlist finds no fault; a stuck-at-0 in ``u_rf_sign`` of partition 2 sets ``BIST_FAIL`` bit 22 alone. Its first start stopped in the C++ compiler on a truncated header of the netlist bench (``Vefe_partition___024root.h: unterminated #ifndef``) and passed when run again from an empty build folder; the cause of the truncation was not found
   * - ``slvt-share``
     - pass
     - 6.8% of 521,321 cells (partition 6.6%, top 10.6%) against 32%
   * - ``utilization``
     - pass
     - partition 41.1% of the core, cells, taps and macros
   * - ``idle-power``
     - pass
     - idle 17.9 mW over peak 393.5 mW of standard cells at TT, 4.5% against 15% (gate-level activity of ``test=idle`` and ``test=peak``; the SRAMs' read data from their behavioural models)
   * - ``ir-drop``
     - pass
     - at 1.25 x the peak window's power: VDD 2.19% and VSS 2.36% over both levels against 3%; partition 0.64% and 0.67% (share 1.25%), top 1.55% and 1.69% (share 1.75%), worst at the pins of ``gen_partition[5]`` and ``[1]``; SRAMs at their Liberty power plus the specification's figures, so an estimate (record 28: 2.91% and 3.37%)
   * - ``flat-timing``
     - fail
     - setup met in every mode (+13.3 ps at SS); hold -6.8 ps at FF in every mode at one endpoint, ``u_command.cfg_wr[2]`` into partition 2's ``cfg_wr_q`` (record 28: -71.3 ps at 162 endpoints)
   * - ``clock-insertion``
     - fail
     - flat over both levels 801 ps at SS against 600 ps, skew 396, 325 and 292 ps at SS, TT and FF against 100 ps, between the top's own registers (latest ``u_axil_slave.rvalid_q``, earliest ``u_command.cfg_wr[2]``); the partition alone 309 ps at SS with 59 ps of skew

The flat hold miss sits where the top meets the partition's timing view: the
view puts 127.1 ps of hold at partition 2's ``cfg_wr`` pin at FF, and the
ECO buffered that pin to a 5 ps target against it, while the flat session
clocks ``cfg_wr_q`` 187 ps behind the pin. The collector's ``cfg_wr``
registers hang on its root (246 ps at FF), the earliest registers of the
design. A partition-input margin in the routed ECO, as the global route's
repair has (18 ps), would cover it; it was not run for time.

Insertion is worse than record 28's 729 ps. The AXI4-Lite gate's branch now
has three repeaters and its registers sit at the pins, so the latest
register (``rvalid_q``) arrives 72 ps later, and the clk riser still stands
150 um east of the die's centre (record 29). Five of the nine bad-input demonstrations ran again on these databases
(``make -k scan-shift-fails four-state-fails slvt-share-fails
utilization-fails clock-insertion-fails``), and each check failed on its bad
input: a chain one flop short, a register without reset, an all-SLVT
partition, a crowded partition and forty buffers in front of one register's
clock pin. The flat-timing, idle-power, IR-drop and BIST demonstrations were
not run again for time; record 28 ran them on the previous databases.

Release run
-----------

``signoff run signoff/efe_top.toml -j 8 --release`` followed the recorded
run, with the pending rows of this record and the configuration's shift
limits for ``axil_clk_out``. It was stopped in its DRC after 426 of 900
windows, when the session's time ran out, so it has no verdict. Every check
before DRC had ended:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 772 s
   PASS  electrical   19 of 19 items passed, 809 s
   PASS  slack        54 of 54 items passed, 813 s
   PASS  macros       7 of 7 items passed, 818 s
   PASS  gatesim      24 of 24 items passed, 820 s
   FAIL  clocks       12 of 21 items passed, 1073 s
           fail port_skew/func/SS/axil_clk: 0.13739 ns (at most 0.1), u_axil_slave.rvalid_q$_SDFF_PP0_/CLK at 0.8011, mean 0.6637; 45 of 137 port registers over
           fail slew/func/TT: 180.45 ps (at most 60), u_axil_slave.write_data[26]$_DFFE_PP_/CLK; 6 of 6185 pins over
   PASS  sdc          30 of 30 items passed, 1074 s
   PASS  lvs          7 of 7 items passed, 1678 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  routing      6 of 6 items passed, 2989 s

A release allows nothing open, so the AXI4-Lite clock fails it, and the
levels (the partition's OPEN verdict) and goals (the frame rate) checks,
which had not yet run, would fail it as well. The recorded run's DRC found no
marker on the same database.

Not run or not checked
----------------------

- The release run at the top has no verdict (stopped in DRC).
- The flat hold miss (-6.8 ps) and the AXI4-Lite clock's slew and port skew
  have causes named above and no fix run.
- The flow's sessions read each mode's constraints before their parasitics,
  so a port delay that counts from the register nearest a clock's mean
  arrival can name a different register than sign-off, which reads the
  parasitics first. The shift AXI4-Lite ports no longer depend on it; the
  stream's ports and ``scan_in`` in shift, and the stream's ports in func and
  bist, still do.
- The database was built with the shift constraints of record 29 and judged
  with those of 94a3a62; the flow's shift sessions (``shift``,
  ``shift_slow``, ``shift_fast`` and the ECO's ``hold_shift``) have not run on
  the new ones. A clean build runs them.
- The partition's build was not run again after the swap's change, since its
  one swap round moved four cells, none on a clock net.
- Four of the own checks' bad-input demonstrations were not run again.
