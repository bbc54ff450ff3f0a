Top: clock leaves moved to their registers, a hold margin at the partitions' pins, and sign-off
==============================================================================================

Record 30 left three items at the top with a named cause: the AXI4-Lite
clock's slew (180.5 ps at TT against 60 ps), its port skew (137.4 ps at SS
against 100 ps) and flat hold across the hierarchy (-6.8 ps at FF at
``u_command.cfg_wr[2]`` into partition 2). This run changes the top's routed
ECO (a5e84ed) and runs it again from record 30's routed database
(``build/efe_top/4_2_route.odb``, flow of 2581019 on record 27's partition
views), then the finish, sign-off and the own checks. The partition is that
of record 27, not built again.

Changes
-------

- ``flow/efe_top/eco_hold.tcl``, new step ``clock`` between the extraction
  and the hold steps: a clock leaf buffer (every load a register's clock pin,
  or a dummy load of the tree builder) that stands more than 40 um from the
  centroid of its registers goes to that centroid with its dummy loads, the
  moved cells are legalized with every other cell locked, their nets get a
  new global and detailed route, and the database is extracted for the hold
  steps. The full detailed route of the fix step then runs even when no hold
  buffer goes in.
- The hold steps give a partition's input pin a target of 20 ps against the
  5 ps of every other endpoint. Record 30's flat session read 12.0 ps less
  hold at ``cfg_wr`` of partition 2 (-6.8 ps) than the ECO's session did on
  the partition's timing view (+5.2 ps); the margin covers that gap.

The routed ECO and the finish
-----------------------------

.. code-block:: text

   eco_hold: clock leaf clkbuf_2_1__f__17485_ moved 120.0 um to its 6 registers, with 1 dummy loads
   eco_hold: clock leaf clkbuf_2_2__f__17485_ moved 46.8 um to its 8 registers, with 1 dummy loads
   eco_hold: clock leaf clkbuf_2_3__f__17485_ moved 53.6 um to its 11 registers, with 0 dummy loads
   eco_hold: clock, 5 cells moved, 0 router markers, worst register clock slew 50.9 ps at TT (gen_partition[4].u_partition/clk)
   eco_hold: hold_func func at fast, start setup 122.7 ps, hold -12.8 ps
   eco_hold: gen_partition[2].u_partition/cfg_wr hold -5.8 ps
   eco_hold: hold_func, 9 endpoints, 12 buffers, hold 5.2 ps after them
   eco_hold: hold_shift shift at fast, start setup 921.5 ps, hold -5.8 ps
   eco_hold: hold_shift, 1 endpoints, 3 buffers, hold 6.6 ps after them
   eco_hold: fix func at slow, start setup -17.2 ps, hold 15.2 ps
   eco_hold: 12 buffers on 9 endpoints, 0 short of their count for setup; setup -17.2 ps at SS
   eco_hold: end at SS setup -13.3 ps, hold 16.4 ps, 12 buffers, 0 router markers
   eco_hold: check_func func at fast, start setup 123.4 ps, hold 4.0 ps
   eco_hold: check_shift shift at fast, start setup 921.5 ps, hold 7.1 ps
   eco: round 0 swapped 7 cells to SLVT, setup 12.9 ps, hold 16.4 ps
   eco_hold: check_func on final at FF, setup 128.1 ps, hold 4.0 ps
   eco_hold: check_shift on final at FF, setup 921.5 ps, hold 7.1 ps

The three moved leaves are the branches of the synthesis clock gate
``_30899_`` behind the AXI4-Lite gate; ``clkbuf_2_1__f__17485_`` was the one
that drove the six registers at the south edge from y = 153 um. The clock
step's incremental route converged to no marker, and the fix step's full
detailed route on the kept guides left none either. The step times at eight
threads: clock 19 minutes (mostly its detailed route), each hold step under
half a minute, fix 42 minutes (the full detailed route).

Sign-off
--------

``signoff run signoff/efe_top.toml -j 8 --record`` ran on this top with the
partition of record 27 in the build, and ended SIGNOFF OPEN, the top's first
run without a failed check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  macros       7 of 7 items passed
   OPEN  clocks       15 of 21 items passed
           fail port_skew/func/SS/axil_clk: 0.13705 ns (at most 0.1), u_axil_slave.rvalid_q$_SDFF_PP0_/CLK at 0.8003, mean 0.6632; 45 of 137 port registers over
           fail port_skew/func/TT/axil_clk: 0.12143 ns (at most 0.1), u_axil_slave.rvalid_q$_SDFF_PP0_/CLK at 0.6414, mean 0.5199; 12 of 137 port registers over
           fail port_skew/func/FF/axil_clk: 0.11405 ns (at most 0.1), u_axil_slave.rvalid_q$_SDFF_PP0_/CLK at 0.5516, mean 0.4375; 11 of 137 port registers over
           (the same three in bist)
   PASS  sdc          30 of 30 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed, 1641 s
   PASS  ir           2 of 2 items passed, 2120 s
   PASS  routing      6 of 6 items passed, 2936 s
   PASS  drc          3 of 3 items passed, 6377 s
   OPEN  levels       0 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN efe_top (not signed off): 26 passed; open: clocks, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The run took 106 minutes at eight jobs, 57 of them in DRC, which found no
marker in its 900 windows. Its figures are in ``runs/signoff.csv`` (setup
slack 12.9 ps, hold slack 4.0 ps, 644.759 mW, 596,473 um of wire). The clock
slew, 180.5 ps at TT in record 30, is 43.4 ps against 60 ps. The drop is
unchanged: 1.24% on VDD and 1.35% on VSS. Mutants: 26 of 30 (86.7%) by the
design's own bench.

.. list-table:: Sign-off slack, top of record 31 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +12.9
     - +85.0
     - +124.7
     - +16.4
     - +10.2
     - +4.0
   * - shift
     - +876.9
     - +906.5
     - +921.5
     - +16.4
     - +10.2
     - +4.0

What stays open: the AXI4-Lite port skew (below), the partition's OPEN
verdict (``levels``) and the frame-rate goal (``goals``).

Release run
-----------

``signoff run signoff/efe_top.toml -j 12 --release`` followed the recorded
run on the same database and pending rows, beside a CI run on a clean clone
of 560b1b5 for its first 22 minutes (11 of 11 steps passed). It took 77
minutes and ended:

.. code-block:: text

   FAIL  clocks       15 of 21 items passed, 862 s
           fail port_skew/func/SS/axil_clk: 0.13705 ns (at most 0.1), u_axil_slave.rvalid_q$_SDFF_PP0_/CLK at 0.8003, mean 0.6632; 45 of 137 port registers over
   PASS  drc          3 of 3 items passed, 4649 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail efe_partition: .../signoff_release/efe_partition/report.json says FAIL
   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_frame_cycles: 788.47 (at most 768)
   SIGNOFF FAIL efe_top (not signed off): 27 passed; failed: clocks, levels, goals; not applicable: frozen, antenna, rebuilt, faults

A release allows nothing open, so the three open items fail it and nothing
else does; its ``record`` check compared the 25 figures with the recorded run's and passed.
The ``levels`` check read the partition's release report of record 28.

Own checks
----------

The project's own checks ran by their make targets on the final databases of
records 27 (partition) and 31 (top). ``flat-timing`` read the top's
parasitics from the first start of the sign-off run below, and ``ir-drop``
its power (``build/signoff/efe_top/power/instances.tsv``, written at 23:06
on this database before that start was stopped).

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
     - March C- with all four backgrounds together and each alone at 1.0 GHz on the top's and every partition's final netlist finds no fault; a stuck-at-0 in ``u_rf_sign`` of partition 2 sets ``BIST_FAIL`` bit 22 alone (the netlist bench built in 692 s)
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
     - at 1.25 x the peak window's power: VDD 2.19% and VSS 2.36% over both levels against 3%; partition 0.64% and 0.67% (share 1.25%), top 1.55% and 1.69% (share 1.75%), worst at the pins of ``gen_partition[5]`` and ``[1]``; SRAMs at their Liberty power plus the specification's figures, so an estimate
   * - ``flat-timing``
     - pass
     - setup and hold met in every mode: func and bist setup +13 ps at SS and hold +3 ps at FF, shift setup +877 ps and hold +7 ps (record 30: hold -6.8 ps at ``cfg_wr`` of partition 2)
   * - ``clock-insertion``
     - fail
     - flat over both levels 800 ps at SS against 600 ps, skew 395, 323 and 286 ps at SS, TT and FF against 100 ps, between the top's own registers (latest ``u_axil_slave.rvalid_q``, earliest ``u_command.cfg_wr[2]``); the partition alone 309 ps at SS with 59 ps of skew

Every bad-input demonstration ran again on these databases (``make
scan-shift-fails four-state-fails slvt-share-fails utilization-fails
clock-insertion-fails flat-timing-fails ir-drop-fails bist-netlist-fails
idle-power-fails``), and each check failed on its bad input: a chain one
flop short, a register without reset, an all-SLVT partition, a crowded
partition, forty buffers in front of one register's clock pin, two
nanoseconds of setup uncertainty, the partition fed at every tenth source
point (VSS 2.30% against 0.67%), the wrong partition's ``BIST_FAIL`` bit
expected, and the peak window given as the idle one (100.0%).

The flat hold margin moved from -6.8 to +3 ps: the hold steps gave
``cfg_wr`` of partition 2 three buffers against one in record 30. The clock
insertion is unchanged (800 against 801 ps): the moved leaves sit behind the
AXI4-Lite gate, and its latest register, ``rvalid_q``, hangs on the gate's
ungated south branch, which no step touched.

The AXI4-Lite port skew: the third attempt
------------------------------------------

The slew is met; the port skew is not. Record 26 found the gate's clock input
at 416.7 ps of slew at the end of a bare 230 um wire (register clock slew
147.6 ps, port skew 125.6 ps), record 29 repeated that feed every 80 um
(record 30: 180.5 and 137.4 ps), and this record moved the far leaves (slew
met, skew 137.1 ps). Its cause, read on record 30's final database at SS: the port
registers fall in two groups. The AXI4-Lite gate's output
(``u_clock_gen.u_axil_gate.u_icg``, at x = 370, y = 218 um) drives the band
registers (``hold``, ``rdata_q``, ``phase_q`` and the configuration
registers) through three buffers, about 97 ps after its output, and the
registers at the pins on the south edge through a 230 um wire, the synthesis
clock gates ``_30897_`` to ``_30899_`` (one of them at y = 110 um, with
leaves back up at y = 155 to 200 um and down at the pins) and about 280 ps
after it. The tree builder balanced the south's ungated registers
(``rvalid_q``, ``arready_q``, ``bvalid_q`` and others) to the gated ones with
eight delay buffers (``delaybuf_5_clk`` to ``delaybuf_12_clk``), but not the
band. The limit is 100 ps from the mean of all 224 AXI4-Lite registers, and
the band holds two thirds of them.

Three ECO changes were judged in sessions of one corner on record 30's final
database and its extraction, with instance derates standing in for the
change (``runs/31_axil_whatif/``, not part of the flow):

.. list-table:: AXI4-Lite port skew, what-if sessions on record 30's final database
   :header-rows: 1
   :widths: 46 18 36

   * - Change
     - Port skew at SS
     - Cost at FF, func
   * - none (the session's own measure)
     - 145.0 ps
     - hold +4.6 ps
   * - band branch 150 ps later (95 ps at FF)
     - about 44 ps
     - 70 endpoints miss hold, by up to 76.6 ps (38 of them scan inputs): 2 to 7 delay buffers each
   * - the eight delay buffers of the south's ungated registers taken out
     - 148.6 ps
     - 2 endpoints miss hold, by up to 53.3 ps
   * - the same, the gate's far feed and the far leaf each made faster
     - 124.5 ps
     - 2 endpoints miss hold, by up to 51.4 ps

The session's measure (mean of every AXI4-Lite register's arrival, worst
distance of a register on an ``s_axil_*`` path) reads a little higher than
sign-off's (145.0 against 137.4 ps), so it ranks the changes and does not
replace sign-off. The band branch's row is the same measure computed from
the arrivals at SS of ``arrivals.tcl`` and the register list of
``port_registers.tcl``, with every register below 700 ps moved by 150 ps; its
hold cost is from ``band_delay.tcl``. Only the first change meets the limit, and on the routed
database it costs some 300 delay buffers. The fix belongs in the tree stage:
the synthesis gates placed by their registers, and the band branch balanced
to the south (or the port registers placed together). That needs a new run
from the tree stage, about three and a half hours to GDS, and was not run.

Not run or not checked
----------------------

- The AXI4-Lite port skew has its cause named above; the fix in the tree
  stage was not run.
- The first start of the sign-off run was ended by the kernel's
  out-of-memory killer at 23:12, 14 minutes in, while ``flat-timing``, the
  BIST netlist bench and the idle-power simulation ran beside it (its python
  process held 19 GB). It was started again with only the idle-power and BIST
  demonstrations beside it; the figures above are that second start's.
- The global route's shift sessions (``grt_repair.tcl``, steps ``shift``,
  ``shift_slow`` and ``shift_fast``) have not run on the shift constraints of
  94a3a62, since the top was not built again from its global route; the
  ECO's ``hold_shift`` and ``check_shift`` steps did.
- The flow's sessions still read each mode's constraints before their
  parasitics (record 30).
- The partition was not built again; its databases are record 27's.
- The what-if sessions on the AXI4-Lite clock used instance derates and are
  not part of the flow; their scripts are kept as run in
  ``runs/31_axil_whatif/`` (``band_delay.tcl`` with ``DELTA`` of 150 and
  95 ps, ``derate_cells.tcl`` with the cells and factors of the last two
  rows). The database that they read was replaced by this record's, so they
  cannot be run again as they stand.
- No ``make signoff`` from a clean checkout has run: both levels from RTL
  take longer than a session.
