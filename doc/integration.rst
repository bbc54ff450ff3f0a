Integration
===========

``efe_top`` is a hard block of 900 x 500 um that holds six copies of the
partition ``efe_partition`` (288 x 188 um each) in two rows of three. The
north row (partitions 0, 1 and 2 from west to east) is placed in R0 and the
south row (3, 4 and 5) in R180, so that every partition's pin edge faces the
band between the rows. The collector's logic stands in that band between
x = 300 and 600 um. The block runs on one core clock of 1.0 GHz, forwards
its AXI4-Lite clock to the bridge, and is fed from bump pads on M9. Ports and
registers are specified in :doc:`interface`, whose sections are cited below
by name.

Neither level is signed off. The top's figures come from run records 29
to 33, which rebuilt the top from its floorplan on run record 27's partition
views with the flow of commit 2581019 (the grid designed from its drop by
level, a minimum-width trunk, a repeated branch to the AXI4-Lite gate and a
routed hold ECO of one corner a session), ran its routed ECO again with the
flow of a5e84ed (far clock leaves moved to their registers, a 20 ps hold
target at the partitions' pins) and of 3e10f58 (a repeater on the AXI4-Lite
gate's south wire and the AXI4-Lite registers evened to the collector's),
and from record 33's sign-off run.
Sections that still quote run record 26 describe the earlier top, where the
section says so. The partition's figures come from run record 27, which
rebuilt the partition with the flow of commit a3d238c, a routed ECO of 665
hold buffers followed by a full detailed route on the kept guides. It ended
at +18.7 ps of setup and +2.6 ps of hold on its own extraction. The
partition's sign-off run of record 27 ended SIGNOFF OPEN, with every check
passed and the frame-rate goal open.

The project's own checks (flat timing, clock insertion, drop at 1.25 times
peak, BIST, scan and four-state on the netlists) ran on the final databases
of records 27 and 33 in run record 33.

Pins
----

Every signal pin is on the south edge at y = 0, in two groups at the feet of
the two vertical channels. The AXI4-Lite pins and ``axil_clk_out`` stand
within 40 um of the western channel (x = 300 um), and every other pin within
40 um of the eastern one (x = 600 um), where ``clk`` is placed. The block
routes signals on M2 to M7 and uses M8 and M9 for the supply alone.

.. list-table:: Top-level pins, all on the south edge (final.def of run record 26)
   :header-rows: 1
   :widths: 46 10 24 20

   * - Pins
     - Count
     - x (um)
     - Layer
   * - ``clk``
     - 1
     - 600.0
     - M5
   * - ``rst_n``
     - 1
     - 567.1
     - M5
   * - ``s_axil_aresetn``
     - 1
     - 332.7
     - M3
   * - ``s_axil_*`` (five channels, ``s_axil_phase``)
     - 115
     - 260.1 to 339.7
     - M3
   * - ``axil_clk_out``
     - 1
     - 283.3
     - M3
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 67
     - 560.4 to 598.8
     - M5
   * - ``bist_done``, ``bist_fail[7:0]``
     - 9
     - 565.2 to 599.3
     - M5
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - 3
     - 560.5 to 561.5
     - M3
   * - ``scan_clk``
     - 1
     - 591.1
     - M5
   * - ``scan_in[3:0]``
     - 4
     - 561.4 to 596.4
     - M5
   * - ``scan_out[3:0]``
     - 4
     - 638.1 to 639.6
     - M3

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 26 10 14 34

   * - Clock
     - Source
     - Period
     - Modes
     - Use
   * - ``clk``
     - port ``clk``, through the scan clock mux
     - 1.0 ns
     - func, bist
     - every core register and SRAM, the AXI4-Stream ports
   * - ``axil_clk``
     - clock gate at the top, output pin ``u_clock_gen.u_axil_gate.u_icg/GCLK``
     - 2.0 ns
     - func, bist
     - the AXI4-Lite slave
   * - ``axil_clk_out``
     - port ``axil_clk_out``, ``axil_clk`` forwarded
     - 2.0 ns
     - func, bist
     - the bridge's port registers
   * - ``scan_clk``
     - port ``scan_clk``, through the scan clock mux
     - 10.0 ns
     - shift
     - every register of both levels, and ``axil_clk_out``

``axil_clk`` passes every second core pulse. Its rising edges are rising
edges of ``clk``, and it is high for one core pulse in two. The bridge must
clock its port registers from ``axil_clk_out`` and not from a copy of the
core clock, because the AXI4-Lite ports are timed against that pin.
``s_axil_phase`` toggles on every ``axil_clk`` edge, for a bridge that only
samples the phase.

The divider behind ``axil_clk`` has no reset and keeps dividing through both
resets (:doc:`interface`, sections Clocks and Resets). ``axil_clk`` and
``axil_clk_out`` therefore have exactly one pulse in every two core cycles, a
period of 2.0 ns, in every state, before the first reset, while either reset
is asserted, at both of its edges and after it. The divider powers up at 0
or 1, and that value only decides which core edge of each pair carries the
``axil_clk`` edge. A four-state simulation of the chip must give it a value
before the first edge of ``clk``. In scan shift ``test_mode`` opens the
gate, and ``axil_clk_out`` follows ``scan_clk``. The top of run record 26
was built from this RTL.

The top's constraints are written by mode (``constraints/efe_top_func.sdc``,
``_shift.sdc`` and ``_bist.sdc``), with 30 ps of setup and 8 ps of hold
uncertainty on every clock and a derate of 5% either way.

Port timing
-----------

.. list-table:: Port budgets of the top
   :header-rows: 1
   :widths: 34 16 16 34

   * - Ports
     - Input delay (min, max)
     - Output delay (min, max)
     - Reference
   * - ``s_axil_*`` in func and bist
     - 0, 1.0 ns
     - 0, 1.0 ns
     - ``axil_clk_out`` at its pin
   * - ``m_axis_*``, ``bist_done``, ``bist_fail`` in func and bist
     - 0, 450 ps
     - 0, 450 ps
     - mean arrival of ``clk`` at the registers
   * - ``scan_in``, ``scan_out`` in func and bist
     - 0, 600 ps, hold only
     - 0, 600 ps, hold only
     - mean arrival of ``clk`` at the registers
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - static
     -
     - set by case analysis in each mode
   * - ``rst_n``
     - at most 1.0 ns to the synchronizer, no hold
     -
     - asynchronous
   * - ``scan_in``, ``scan_out`` in shift
     - 0, 4.0 ns
     - 0, 4.0 ns
     - mean arrival of ``scan_clk`` at the registers
   * - ``s_axil_*`` in shift
     - 0, 1.0 ns
     - 0, 1.0 ns
     - ``axil_clk_out`` at its pin (the scan clock through the open gate)
   * - ``m_axis_*``, ``bist_done``, ``bist_fail`` in shift
     - 0, 1.0 ns
     - 0, 1.0 ns
     - mean arrival of ``scan_clk`` at the registers

Every switching port has a buffer at the pin. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. The AXI4-Lite budget is the
specification's, against the forwarded clock at its pin, and the timer adds
that clock's propagated arrival at the port to every delay. ``scan_in``
carries no data outside shift and ``scan_out`` is sampled only in shift, so
neither is timed for setup in func and bist. Their hold checks stay, since
they are the shift checks on the same wires and clock tree.

In the sign-off run of run record 30 every port path meets its budget in
every mode and corner. Run record 26 had missed in three places: the input
``m_axis_tready`` by 53.2 ps at SS into the enable of clock gate
``_30869_``, the output ``bist_fail[0]`` by 17.8 ps at SS, and in shift
the AXI4-Lite inputs by up to 98.8 ps of hold at SS. The last was timed then
against the scan clock's mean arrival, while the AXI4-Lite registers sit
behind the gate's branch, 275 ps after that mean at SS in record 30 (-191 ps
of hold). The bridge launches on the forwarded clock in every mode, so shift
now times the AXI4-Lite ports against ``axil_clk_out`` at its pin, as the
functional modes do.

Inside the top every functional partition port is registered on both
sides. The partition's constraints give each functional input and output
600 ps outside, which leaves 370 ps inside after the 30 ps of uncertainty.
The test pins cross the partition boundary without registers, so that case
analysis reaches the clock gates and the shift path stays whole.

``make flat-timing`` times both final netlists together, every partition copy
with its own extraction, one session a mode and corner. On the databases of
records 27 and 33 setup and hold are met in every mode (func and bist: setup
+11 ps at SS, hold +3 ps at FF; run record 33). The top's routed ECO gives a
partition's input pin 20 ps of hold on the partition's timing view, against
5 ps elsewhere, since the flat session of run record 30 read 12.0 ps less hold
at ``cfg_wr`` of partition 2 than the view did.

Clock insertion at the partition pins
-------------------------------------

``clk`` enters at the foot of the eastern vertical channel, passes the scan
clock mux and a root buffer beside the pin, and rises up the channel into
the band. At the top of the riser (600, 248 um) stand the heads of three
trunk branches, one for each column of partitions, and the collector's root
buffer. Each branch ends in a leaf buffer beside each of its two partitions'
clock pins, and delay cells ahead of the nearer branches bring every pin to
the arrival of the farthest one. The collector's root also drives the
AXI4-Lite clock gate at (370, 218 um), over a wire of about 230 um.

.. list-table:: Arrival of ``clk`` at the partitions' clock pins (ps, run record 26)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Pins and source
     - SS
     - TT
     - FF
   * - all six, the flow's estimate on the global route
     - 242.5 to 251.4
     - not reported
     - 162.8 to 178.9
   * - partition 4, early arrival in sign-off's hold paths on extracted wire
     - 274.6
     - 228.0
     - 200.8

The flow balanced the six pins to within 8.9 ps at SS and 16.1 ps at FF on
its estimate. Sign-off's reports show no other pin, so the spread of the
pins on extracted wire has not been read.

The partition's own tree adds the insertion in the next table. Each timing
view carries the earliest and latest register as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the file
``efe_partition_CORNER_clock.csv`` beside the views gives the mean as well.

.. list-table:: Insertion from the partition's clock pin (ps, views of run record 27)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Sinks
     - SS
     - TT
     - FF
   * - 11,935 registers, mean
     - 258.9
     - 211.0
     - 186.9
   * - registers, earliest to latest
     - 241.5 to 274.9
     - 194.0 to 229.4
     - 167.2 to 207.4
   * - 8 macro clock pins
     - 215.9 to 263.2
     - 178.5 to 218.7
     - 159.4 to 196.7

Every sink of the partition lies within 59.0 ps at SS (50.9 ps at TT and
48.0 ps at FF). The latest register is 274.9 ps from the pin at SS, against
the partition's share of 270 ps of the specification's 600 ps.

.. list-table:: Mean arrival at the top's registers and port skew, sign-off of run record 33 (ps)
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Clock
     - Port skew limit
     - SS
     - TT
     - FF
   * - ``clk``
     - 50
     - 615.6 (skew 13.5)
     - 478.2 (14.8)
     - 397.8 (15.7)
   * - ``axil_clk``
     - 100
     - 624.4 (38.8)
     - 489.0 (38.4)
     - 411.5 (38.5)
   * - ``scan_clk``, shift
     - 500
     - 833.4 (194.1)
     - 639.4 (148.7)
     - 526.8 (124.1)

The port budgets count from these means, and the port skew is the farthest
port register's distance from the mean. The AXI4-Lite registers met their
port skew at every corner once the routed ECO's balance step evened them
(run record 33): the clock step puts a repeater on the AXI4-Lite gate's
230 um south wire, and the balance step delays each branch of the gate's
output to the latest and feeds the gate from a tap on the collector's chain
of delay cells, so that its registers' mean stands 8.8 ps after the
collector's at SS. In run record 35 the step took no tap more than 10 ps early,
and the registers ended 86.5 ps after the collector's; it now takes the tap
whose registers stand nearest the collector's mean, early or late, which
read 23.5 ps early on that record's database (a trial before the ECO's
full route). Before it (run record 31) the band's registers were
clocked about 180 ps at SS before those at the pins on the south edge, and
the port skew was 137.1 ps at SS.

On the top of run record 26, the partitions and the collector were not
balanced at sign-off. At SS the top's registers had a mean of 635.1 ps, against about 534 ps for partition
4's registers (its pin plus the slow view's mean). At FF partition 4's
registers sat at about 388 ps, while sign-off clocked the collector's
``data_q[314]`` at 488.1 ps, and the partition's ``rpt_data[58]`` missed
hold into it by 59.5 ps. On the global
route the flow's last session at FF put the latest of the top's registers at
356.3 ps. Run record 26 did not trace the difference. The flow's last
session at SS spread the top's own ``clk`` registers from 307.3 to 545.2 ps.

``make clock-insertion`` measures insertion and skew flat over both levels
from the ``clk`` port. On the databases of records 27 and 33 it gives 662 ps
of insertion at SS and 241 ps of skew (198 ps at TT and 187 ps at FF),
against the specification's 600 ps and 100 ps: the latest sink is
``u_axil_slave.write_data[27]`` behind the AXI4-Lite gate and the earliest
``u_command.cfg_wr[2]`` on the collector's root (run record 33; record 31
read 800 ps and 395 ps, with ``u_axil_slave.rvalid_q`` latest, record 30
801 ps and 396 ps, record 28 729 ps and 367 ps on the top of record 26).
The balance of the AXI4-Lite registers took 138 ps off the insertion and
154 ps off the skew at SS.

A walk of the tree on record 31's database and sign-off's extraction (run
record 32) names three causes. The near trunk branches reach their
partitions 65 ps after the far one at SS and within 4 ps of it at FF, since
their RVT delay cells slow down at SS by more than the far branch's wire;
this alone spreads the partitions' registers over 108 ps at SS.
``u_command.cfg_wr[2]`` sits on a branch of the collector's root of its own,
204 ps ahead of the collector's mean. The AXI4-Lite gate hangs on the
collector's root after its delay cells, and its registers stood at 604 to
801 ps at SS; the balance step of run record 33 has since put them at 582 to
655 ps, which leaves the first two causes. A trial that balanced every group at SS (run record 32, nothing
routed) left 614 ps of insertion and 100 ps of skew at SS and 143 ps of skew
at FF: the top's groups are made of cells, which speed up at FF by more than
the trunk's wire and the partition's tree, so a balance of delay cells at
one corner does not hold at the others.

Resets
------

``rst_n`` is asynchronous at the pin, active low, and synchronized inside.
``s_axil_aresetn`` is synchronous to ``axil_clk`` and belongs to the bridge.
The behaviour of each reset alone is given in :doc:`interface`, section
Resets, and is summarized here.

.. list-table:: Resets
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets every register and restarts every partition with its reset values, but leaves the AXI4-Lite slave's handshake alone, so the bridge keeps running through it. It is synchronized on ``axil_clk`` by two registers, so the slave's registers see it on at least two ``axil_clk`` edges however short the pulse, and the core and those registers leave reset on the same ``axil_clk`` edge. The slave takes no new access from the third ``axil_clk`` edge after ``rst_n`` falls until the edge at which ``s_axil_phase`` first rises, three edges after the core leaves reset, and answers every access that it has taken. While ``rst_n`` is asserted, and until its synchronized copy is released, ``m_axis_tvalid`` is 0.
   * - ``s_axil_aresetn``
     - Resets the slave's handshake alone, and must be asserted at power-up and after a scan shift, since ``rst_n`` does not reset the handshake. An access under way gets no response, though a write already accepted still changes its register. Every ready and valid output of the slave is 0 and the counter holding register is cleared. The register values, the partitions, the collector and the stream are untouched, so a run goes on.

At power-up, and again after a scan shift, ``clk`` must run while ``rst_n``
and ``s_axil_aresetn`` are asserted, ``s_axil_aresetn`` for at least one
``axil_clk`` edge. After either reset
ends, the first access is accepted on the first ``axil_clk`` edge at which
its valid is seen. After ``rst_n`` that is the edge at which
``s_axil_phase`` first rises. Both resets are tested alone in mid-traffic by
the testbench (``test=core_reset``, ``test=axil_reset``). In the sign-off
run of run record 26, ``rst_n`` reaches the synchronizer with 887.6 ps to
spare at SS.

Host sequence
-------------

A measurement at one signal-to-noise point runs as follows.

1. Write ``CTRL`` = 0 (pause).
2. Write the six ``SEED`` registers of every partition, with different seeds
   in each partition, and ``LLR_OFFSET``, ``LLR_GAIN`` and ``ITER_LIMIT``.
3. Write ``CTRL`` = 3 (``START`` and ``RUN``). The partitions restart with the
   new settings, and the histograms, ``FRAMES``, ``REPORTS`` and the log are
   cleared.
4. Drain the AXI4-Stream continuously. Each record is a failed frame, in
   frame order.
5. Read ``FRAMES`` and the histogram bins, LO word first, then HI, with no
   other LO read between the two words of a pair.

Back-pressure on the stream never loses a record. When the log holds two
entries of a partition, that partition's next failed report waits with its
credit held back and its decoder stops, so a host that stops draining for
long lowers the frame rate but not the result.

Test modes and scan
-------------------

The mode pins are static in each mode (:doc:`interface`, section Top-level
ports).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clock at the registers
   * - functional
     - 0
     - 0
     - 0
     - ``clk``, ``axil_clk``
   * - scan shift
     - 1
     - 1
     - 0
     - ``scan_clk``
   * - memory BIST
     - 0
     - 0
     - 1
     - ``clk``, ``axil_clk``

There are four chains. Chain k runs from ``scan_in[k]`` through the six
partitions in index order, then through a quarter of the top's scan flops
(6,183 in all), and ends at ``scan_out[k]``. Shift runs at 100 MHz from
``scan_clk``, so one load of the longest chain takes 19,451 cycles, or
194.5 us. The kit's scan flops have only ``QN``, so every stage inverts and a
segment of odd length inverts its data. The six partition segments of a
chain together never invert, and the polarity at ``scan_out[k]`` is that of
the top's segment.

.. list-table:: Scan chains (partition segment from run record 27, top segment from run record 26)
   :header-rows: 1

   * - Chain
     - Partition segment (flops)
     - Top segment (flops)
     - Length
     - Data at ``scan_out``
   * - 0
     - 2,983, inverting
     - 1,546
     - 19,444
     - true
   * - 1
     - 2,984
     - 1,547, inverting
     - 19,451
     - inverted
   * - 2
     - 2,984
     - 1,545, inverting
     - 19,449
     - inverted
   * - 3
     - 2,984
     - 1,545, inverting
     - 19,449
     - inverted

The segments of each level are listed in its ``scan_chains.csv``, with the
first and last flop of each. ``make scan-shift`` shifts a random pattern
through every chain of both final netlists and checks each chain's length
and polarity against those files. It passed on the final netlists of records 27
and 33, where every partition chain holds 2,983 or 2,984 flops and the top's
chains 19,444 to 19,451 (run record 33).

In functional mode ``scan_out`` shows the last flop of each chain. In the
top of run records 26 and 30 each chain ends on a flop with a synchronous reset
(``u_command.cfg_wr[5]``, ``u_command.cfg_wr[2]``,
``u_collector.u_stream_out.second`` and ``u_collector.u_stream_out.full``),
so ``scan_out`` is defined after reset. ``make four-state`` checks this on
the final netlists. It passed on the final netlists of records 27 and
33 for both values of the divider, with every ``axil_clk_out`` period at
2.0 ns (run record 33).

Memory BIST
-----------

Every partition has one engine that runs March C- on its eight macros in
parallel, with up to four data backgrounds (solid 0, solid 1 and the two
checkerboards). With ``bist_mode`` at 1 the host writes ``BIST_CTRL`` with
``START`` set and the backgrounds in ``BIST_CTRL.BACKGROUNDS`` (all four after
reset). ``bist_done`` rises when every engine has finished, 1,295 +
1,279 (n - 1) core cycles after the ``axil_clk`` edge at which the
``BIST_CTRL`` write is accepted, for n backgrounds (1,295, 2,574, 3,853 and
5,132). ``bist_fail`` then has
one bit for each partition that found a fault, ``BIST_STATUS`` repeats
``DONE`` and those bits, and ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` give bit
8p + m for macro m of partition p.

.. list-table:: Macro index m in ``BIST_FAIL``
   :header-rows: 1

   * - m
     - Macro
   * - 0 to 5
     - frame buffers ``u_ram_b0w``, ``u_ram_b0e``, ``u_ram_b1w``, ``u_ram_b1e``, ``u_ram_b2w``, ``u_ram_b2e``
   * - 6
     - edge-sign store ``u_rf_sign``
   * - 7
     - minimum store ``u_rf_min``

The macros hold test patterns after a BIST run, so a ``CTRL.START`` must
follow before a functional run.

``make bist-netlist`` runs this on the top's final netlist with every
partition's final netlist in place, at 1.0 GHz. In its latest run all four
backgrounds together and each alone found no fault, and a stuck-at-0 placed
in ``u_rf_sign`` of partition 2 set ``BIST_FAIL`` bit 22 and no other
(final netlists of records 27 and 33, run record 33).

Supply
------

The block is fed at bump pads on M9, at a pitch of 50 um in both directions.
Bump (i, j), for i from 0 to 17 and j from 0 to 9, is centred at
(25 + 50 i, 25 + 50 j) um from the die origin and is VDD where i + j is even,
so the die has 90 VDD and 90 VSS bumps. Each pad is drawn as six M9 strips of
1.6 x 16 um at a pitch of 2.88 um, and these 540 shapes of each net are its
block pins. Horizontal M8 straps at 5 um carry the pads, and M9 straps
between the pad columns join every M8 strap of their net. Vertical M7 straps
at 10 um cross every partition's M6 supply pins, VDD on each partition's
centre line and VSS 5 um east of it. The partition's pins are 69 M6 straps
of each net, 0.576 um wide at a pitch of 2.7 um, across the block.
Every partition cell starts on a multiple of 100 um, so the north (R0) and
south (R180) copies see the same pattern of bumps and straps.

The specification allows 3% of static drop on each rail at 0.70 V and 1.25
times the peak workload's power. The drops of the two levels add, so the
limit is shared between them.

.. list-table:: IR drop budget and measured drop (VDD, VSS)
   :header-rows: 1
   :widths: 28 11 11 25 25

   * - Level
     - Share at 1.0 x peak
     - Share at 1.25 x peak
     - Sign-off at 1.0 x peak
     - ``make ir-drop`` at 1.25 x peak (run record 33)
   * - partition, from its M6 pins at the top's M7 crossings
     - 1.0%
     - 1.25%
     - 0.511%, 0.536% (run record 27)
     - 0.64%, 0.67%
   * - top, from the bumps to the partitions' pins and the top's cells
     - 1.4%
     - 1.75%
     - 1.24%, 1.35% (run record 33, with the partitions' current)
     - 1.55%, 1.69%
   * - both
     - 2.4%
     - 3.0%
     - not measured
     - 2.19%, 2.36%

Sign-off loads the top's grid with the top's own cells and each partition
copy at the power of the partition's own sign-off run, with ideal supplies at
the 540 pad shapes of each net. On the grid of run record 29 (the pads' M9
strips extended 15 um, M7 pairs every 2.5 um over the partitions, 1.5 um M8
straps) it reads 1.24% on VDD and 1.35% on VSS (run record 30), against
1.82% and 2.16% on the earlier grid (run record 28). ``make ir-drop`` solves
each level with every instance, the partitions included at the top, at 1.25
times its power over the peak window, with each SRAM at its Liberty power
plus the specification's 4 mW (``fakeram7_64x256``) or 2 mW
(``fakeregfile_128x64``), so its figures are estimates. It puts the chip at
644.7 mW at 1.0 x peak, 50.0 mW of standard cells and 56.5 mW of SRAMs in
each partition, and the top's worst drop at the pins of ``gen_partition[5]``
(VDD) and ``gen_partition[1]`` (VSS) (run record 33).

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/handoff/efe_partition/`` and ``build/handoff/efe_top/``, with a
``MANIFEST.txt`` that names the database of each level and the size and MD5
sum of every file. The views are generated and never committed. Run record 33
wrote all 26 of them from the databases of records 27 and 33 in 4 minutes;
the top's views give its registers a mean insertion of 615.6, 478.2 and
397.8 ps at SS, TT and FF from ``clk``.
The partition's flow also writes its GDS, LEF and Liberty views beside its
database, and this chapter quotes those of run record 27.

.. list-table:: Views of each level (LEVEL is ``efe_partition`` or ``efe_top``)
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout, the partitions merged into the top's
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF, one corner a session
   * - ``LEVEL.v``
     - netlist without physical cells (fill, decap, taps)
   * - ``LEVEL_physical.v``
     - netlist with every instance and its supply pins
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics, equal at the three corners since the kit has one rule set
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints of each mode as OpenSTA writes them after reading the project's, at SS

The partition's abstract of run record 27 is 288 x 188 um with 130 signal
pins on M5 at the south edge, between x = 104.4 and 173.5 um with ``clk`` at
144.0 um, and obstructs M1 to M6 over the block.

Open items
----------

Each item stands in ``signoff/pending`` with its figure. Those that concern
integration are listed here.

.. list-table:: Open items
   :header-rows: 1
   :widths: 22 60 18

   * - Item
     - Figure
     - Source
   * - frame rate
     - 788.47 cycles a frame at the noise source for the slowest partition (partition 4, 6.196 iterations on average) in ``test=workload``, against 768. The reference model gives 779.5 at the same point.
     - run record 26's sign-off bench
   * - clock insertion
     - Flat over both levels, 662 ps at SS against 600 ps and a skew of 241, 198 and 187 ps at SS, TT and FF against 100 ps, between the top's own registers (800 ps and 395, 323 and 286 ps in run record 31).
     - run record 33

The top's sign-off stays open while the partition's own run is OPEN, as it
is in run record 27 on the frame-rate goal alone.
