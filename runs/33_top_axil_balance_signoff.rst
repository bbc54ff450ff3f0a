Top: the AXI4-Lite balance in the flow, and its sign-off
========================================================

Record 32 kept the AXI4-Lite balance step with a repeater on the gate's
south wire as a patch (``runs/32_clock_whatif/flow_repeater.patch``), since
only sign-off's timing group had read it. This record applies the patch to
the flow (commit 3e10f58), rebuilds the top's routed ECO and finish with
``make top-final TOP_THREADS=8``, and runs the recorded sign-off, the
project's own checks and the release run on the result. The partition is
record 27's, not built again; the top's routed database (``4_2_route.odb``)
is record 30's, as in records 31 and 32.

The routed ECO by make
----------------------

``make top-final TOP_THREADS=8`` ran every ECO step from ``extract`` on
(08:47 to 09:53, 66 minutes: ``clock`` 14, ``balance`` 15, the four hold
steps 1.5, ``fix`` 31 with its full detailed route, the finish, the
threshold swap, the names step, the final hold checks and the GDS 5). Its
lines:

.. code-block:: text

   eco_hold: clock repeater clock_gate_repeat_1 at (336.9, 136.4) um for 2 loads of u_clock_gen.u_axil_gate.u_icg over 100 um from it
   eco_hold: clock, 6 cells moved, 0 router markers, worst register clock slew 50.9 ps at TT (gen_partition[4].u_partition/clk)
   eco_balance: before, AXI4-Lite registers at 650.8 ps (600.7 to 774.5), the collector's at 608.3
   eco_balance: 10 stacked delay buffers of the tree builder taken out behind the gate
   eco_balance: AXI4-Lite branch clkbuf_regs_3_axil_clk/A, 119 registers at 588.8 ps, 125.4 ahead of the latest
   clock: clock_axil_branch 6 delay cells added, 0 removed, 4.8 ps left
   eco_balance: AXI4-Lite branch clock_gate_repeat_1/A, 73 registers at 714.1 ps, 0.0 ahead of the latest
   eco_balance: AXI4-Lite branch clkbuf_0_net78/A, 32 registers at 616.6 ps, 97.5 ahead of the latest
   clock: clock_axil_branch 5 delay cells added, 0 removed, -1.7 ps left
   eco_balance: the gate's feed clock_gate_feed_u_clock_gen.u_axil_gate.u_icg_17828 moved behind clock_axil_tap on clock_collector_delay7842_net, registers expected at 617.1 ps against the collector's 608.3
   eco_balance: extracted, AXI4-Lite registers at 621.2 ps (582.3 to 655.0), the collector's at 615.6
   eco_balance: balance, 12 cells added, 0 router markers, setup -17.3 ps at SS
   eco_hold: hold_func, 21 endpoints, 23 buffers, hold 5.2 ps after them
   eco_hold: hold_shift, 1 endpoints, 2 buffers, hold 6.6 ps after them
   eco_hold: hold_func_slow, 2 endpoints, 2 buffers, hold 5.4 ps after them
   eco_hold: hold_shift_slow, 0 endpoints, 0 buffers, hold 30.7 ps after them
   eco_hold: end at SS setup -12.2 ps, hold 15.7 ps, 23 buffers, 0 router markers
   stage final_eco: wns 11.0 ps, tns 0.0 ps, hold 15.7 ps, cells 28987, area 4804.9 um2, flops 6185, slvt 3086, utilization 73.9%
   eco_hold: check_func on final at FF, setup 128.3 ps, hold 3.6 ps
   eco_hold: check_shift on final at FF, setup 921.5 ps, hold 6.9 ps

Every line equals the trial of record 32 in its own build, and the final
netlist (``build/efe_top/final.v``) is byte for byte the trial's: at eight
threads the steps repeat exactly.

Sign-off
--------

``signoff run signoff/efe_top.toml -j 12 --record`` on this top, with the
pending row on the AXI4-Lite port skew removed, took 72 minutes (09:53 to
11:05):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 708 s
   PASS  slack        54 of 54 items passed, 710 s
   PASS  power        3 of 3 items passed, 712 s
   PASS  clocks       21 of 21 items passed, 871 s
   PASS  mutants      2 of 2 items passed, 1037 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   PASS  lvs          7 of 7 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 1934 s
   PASS  routing      6 of 6 items passed, 2636 s
   PASS  drc          3 of 3 items passed, 4311 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_frame_cycles: 788.47 (at most 768) [open: ...]
   figures: ... cell_area_um2=4804.9 wire_length_um=5.9658e+05 power_mw=644.75 period_ns=1 setup_slack_ns=0.01101 hold_slack_ns=0.003563 timed_endpoints=38484 ...
   SIGNOFF OPEN efe_top (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off of the top, records 31 and 33
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Record 31
     - Record 33
   * - AXI4-Lite port skew, func and bist, SS / TT / FF (limit 100 ps)
     - 137.1 / 121.4 / 114.1 ps, fail
     - 38.8 / 38.4 / 38.5 ps, pass
   * - mean arrival of ``axil_clk``'s port registers, SS
     - 663.2 ps (``clk``: 609.1 ps)
     - 624.4 ps (``clk``: 615.6 ps)
   * - ``clk`` port skew, SS (limit 50 ps)
     - 13.6 ps
     - 13.5 ps
   * - setup at SS, hold at FF
     - +12.9 ps, +4.0 ps
     - +11.0 ps, +3.6 ps
   * - clock slew at TT (limit 60 ps)
     - 43.4 ps
     - 43.5 ps
   * - IR drop VDD, VSS (share 1.4%)
     - 1.24%, 1.35%
     - 1.24%, 1.35%
   * - cells, hold buffers of the ECO
     - 28,973, 12
     - 28,987, 23
   * - verdict
     - OPEN: clocks, levels, goals
     - OPEN: levels, goals

The worst setup path at SS runs inside the collector
(``u_error_log.first_valid[0]`` to ``pick_1_q[0]``), the worst hold at FF
into a scan input of an AXI4-Lite register (``rdata_q[28]`` to
``command_data[16]``/SI). What stays open is the partition's OPEN verdict
(``levels``) and the frame-rate goal, both from record 27's partition.

Own checks
----------

The project's own checks ran by their make targets on the final databases
of records 27 (partition) and 33 (top), in four groups side by side
(11:20 to 12:29; the flat gate-level bench for ``idle-power`` took 34 minutes to build beside the others), with the top's parasitics from this record's sign-off
run.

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
     - March C- with all four backgrounds together and each alone at 1.0 GHz on the top's and every partition's final netlist finds no fault; a stuck-at-0 in ``u_rf_sign`` of partition 2 sets ``BIST_FAIL`` bit 22 alone
   * - ``slvt-share``
     - pass
     - 6.8% of 521,335 cells (partition 6.6%, top 10.6%) against 32%
   * - ``utilization``
     - pass
     - partition 41.1% of the core, cells, taps and macros
   * - ``idle-power``
     - pass
     - idle 17.9 mW over peak 393.5 mW of standard cells at TT, 4.5% against 15% (gate-level activity of ``test=idle`` and ``test=peak`` on both final netlists; the SRAMs' read data from their behavioural models, so an estimate there)
   * - ``ir-drop``
     - pass
     - at 1.25 x the peak window's power: VDD 2.19% and VSS 2.36% over both levels against 3%; partition 0.64% and 0.67% (share 1.25%), top 1.55% and 1.69% (share 1.75%), worst at the pins of ``gen_partition[5]`` and ``[1]``; SRAMs at their Liberty power plus the specification's figures, so an estimate
   * - ``flat-timing``
     - pass
     - setup and hold met in every mode: func and bist setup +11 ps at SS and hold +3 ps at FF (+16 ps at SS), shift setup +877 ps and hold +7 ps
   * - ``clock-insertion``
     - fail
     - flat over both levels 662 ps at SS against 600 ps, skew 241, 198 and 187 ps at SS, TT and FF against 100 ps (record 31: 800 ps and 395, 323 and 286 ps); latest ``u_axil_slave.write_data[27]``, earliest ``u_command.cfg_wr[2]``; the partition alone 309 ps at SS with 59 ps of skew

The balance took the flat insertion from 800 to 662 ps and the skew at SS
from 395 to 241 ps: the AXI4-Lite registers no longer stand last by
150 ps. The earliest sink is still ``u_command.cfg_wr[2]``, on a branch of
the collector's root of its own about 204 ps ahead of the collector's mean
(run record 32), and the trunk, balanced at FF, still spreads the
partitions' registers at SS. Neither was changed here, so the check fails
as listed in ``signoff/pending``.

Every bad-input demonstration ran again on these databases (``make
scan-shift-fails four-state-fails slvt-share-fails utilization-fails
clock-insertion-fails flat-timing-fails ir-drop-fails bist-netlist-fails
idle-power-fails``), and each check failed on its bad input: a chain one
flop short, a register without reset, an all-SLVT partition, a crowded
partition, forty buffers in front of one register's clock pin, two
nanoseconds of setup uncertainty, the partition fed at every tenth source
point (VSS 2.30% against 0.67%), the wrong partition's ``BIST_FAIL`` bit
expected, and the peak window given as the idle one (100.0%).


Hand-off views
--------------

``make views`` then wrote the 26 views of both levels from the final
databases of records 27 and 33 into ``build/handoff/`` (4 minutes):

.. code-block:: text

   views: clock insertion at clk, 5961 registers: mean 615.6 ps, earliest 421.8 ps, latest 634.1 ps; 6 macro clock pins 307.2 to 369.3 ps
   views: clock insertion at clk, 5961 registers: mean 478.2 ps, earliest 329.9 ps, latest 496.0 ps; 6 macro clock pins 265.8 to 293.9 ps
   views: clock insertion at clk, 5961 registers: mean 397.8 ps, earliest 274.2 ps, latest 417.1 ps; 6 macro clock pins 245.3 to 250.5 ps
   handoff_views: build/handoff/efe_top/efe_top.v with 28993 instances, efe_top_physical.v with 436129 and supply pins
   handoff: PASS, 26 views of 2 levels in build/handoff (MANIFEST.txt lists them)

The "6 macro clock pins" are the partitions' ``clk`` pins, 307.2 to
369.3 ps at SS: the trunk's spread at SS named in run record 32.

Release run
-----------

``signoff run signoff/efe_top.toml -j 10 --release --out
build/signoff_release/efe_top`` ran on the same database and pending rows
from 11:50 to 13:20 (89 minutes), beside the last own checks, ``make views``
and a CI run on a clean clone of 8e9cbf3 (11 of 11 steps passed in 28.5
minutes at a lowered priority):

.. code-block:: text

   PASS  clocks       21 of 21 items passed, 1132 s
   PASS  lvs          7 of 7 items passed, 1536 s
   PASS  ir           2 of 2 items passed, 2103 s
   PASS  routing      6 of 6 items passed, 3004 s
   PASS  drc          3 of 3 items passed, 5342 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail efe_partition: .../signoff_release/efe_partition/report.json says FAIL [open: ...]
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_frame_cycles: 788.47 (at most 768) [open: ...]
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF FAIL efe_top (not signed off): 28 passed; failed: levels, goals; not applicable: frozen, antenna, rebuilt, faults

A release allows nothing open, so the two open items fail it and nothing
else does; its ``record`` check compared the 25 figures with the recorded
run's and passed. The ``levels`` check read the partition's release report
of record 28 (the partition is unchanged since record 27).

What stays open
---------------

- The frame-rate goal (788.47 cycles against 768 at 6.196 iterations) and,
  with it, the partition's OPEN verdict and the top's ``levels`` item: an
  architecture miss listed after the schedule redesign and two further
  designs judged in the model (``signoff/pending``).
- Clock insertion over both levels (own check): 662 ps at SS against 600
  and 241, 198 and 187 ps of skew against 100, with the two causes above.
  A fix would balance ``cfg_wr[2]``'s branch to the collector and the trunk
  at SS in the tree stage; record 32's trial shows that delay cells
  balanced at one corner leave about 143 ps of skew at FF, so the trunk's
  branches would need wire, not cells, to track the partitions' tree. That
  needs a run from the tree stage (about three and a half hours to GDS) and
  was not made.
- No single ``make signoff`` from a clean checkout has made these figures;
  the partition's and the top's flows with both sign-off runs and the own
  checks take longer than one working session.
