Integration
===========

``efe_top`` is a hard block of 1000 x 400 um that holds six copies of the
partition ``efe_partition`` (288 x 188 um each) in two rows of three and the
collector's logic in a column between the second and third columns. It runs
on one core clock of 1.0 GHz, forwards its AXI4-Lite clock to the bridge,
and is fed from bump pads on M9. This chapter gives what the chip team needs
to place, time, feed and test it. Ports and registers are specified in
:doc:`interface`, whose sections are cited below by name.

Neither level is signed off. The figures here come from the finished
databases of run records 16 (the layout) and 19 (the hand-off analyses), and
the open items are listed at the end.

Pins
----

Every signal pin is on the south edge, between x = 600 um and x = 700 um,
which is the foot of the collector column. The pins stand at y = 0 on M5, apart
from a few on M3. Nothing else reaches the die edge, and the block uses no
signal layer above M7.

.. list-table:: Top-level pins (final.def of run record 16)
   :header-rows: 1
   :widths: 40 10 18 12 20

   * - Pins
     - Count
     - x (um)
     - Layer
     - Side
   * - ``clk``
     - 1
     - 650.0
     - M5
     - south
   * - ``rst_n``, ``s_axil_aresetn``
     - 2
     - 618.5, 613.2
     - M5
     - south
   * - ``s_axil_*`` (five channels, ``s_axil_phase``)
     - 115
     - 600.7 to 691.9
     - M5, some address bits M3
     - south
   * - ``axil_clk_out``
     - 1
     - 693.4
     - M5
     - south
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - 67
     - 602.7 to 692.9
     - M5
     - south
   * - ``bist_done``, ``bist_fail[7:0]``
     - 9
     - 606.0 to 690.5
     - M5
     - south
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - 3
     - 600.3 to 603.3
     - M3
     - south
   * - ``scan_clk``, ``scan_in[3:0]``
     - 5
     - 600.3 to 674.7
     - M5
     - south
   * - ``scan_out[3:0]``
     - 4
     - 698.2 to 699.6
     - M5
     - south

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 12 14 36

   * - Clock
     - Source
     - Period
     - Modes
     - Use
   * - ``clk``
     - port ``clk``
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
     - port ``scan_clk``, through the clock mux
     - 10.0 ns
     - shift
     - every scan flop; ``axil_clk_out`` follows it in shift

``axil_clk`` passes every second core pulse. Its rising edges are rising
edges of ``clk``, and it is high for one core pulse in two. The bridge must
clock its port registers from ``axil_clk_out`` and not from a copy of the
core clock, because the AXI4-Lite ports are timed against that pin.
``s_axil_phase`` toggles on every ``axil_clk`` edge, for a bridge that only
samples the phase.

The divider behind ``axil_clk`` keeps dividing through both resets
(:doc:`interface`, sections Clocks and Resets). ``axil_clk`` and
``axil_clk_out`` therefore have exactly one pulse in every two core cycles, a
period of 2.0 ns, in every state: before the first reset, while either reset
is asserted, at both of its edges and after it. The divider has no reset, so
it powers up at 0 or 1, and that value only decides which core edge of each
pair carries the ``axil_clk`` edge. In scan shift ``test_mode`` opens the
gate, and ``axil_clk_out`` follows ``scan_clk``. Note that the databases of
run record 16 were built from the earlier divider, which let every core pulse
through while the core reset was asserted. The change reaches the layout with
the next pass through the flow.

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
     - ``clk``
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
     - ``scan_clk``
   * - other ports in shift
     - 0, 1.0 ns
     - 0, 1.0 ns
     - ``scan_clk``

Every switching port has a buffer at the pin. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and every output sees 5 fF. The AXI4-Lite budget is the
specification's, against the forwarded clock at its pin. The constraints of
the present databases still place it against the mean arrival of
``axil_clk`` at the slave's registers, and are to follow the specification in
the next pass. ``scan_in`` carries no data outside shift and is not timed for
setup there.

Inside the top, every functional partition port is registered on both
sides. The partition's constraints give each of its functional inputs and
outputs 600 ps outside, which leaves 370 ps inside after uncertainty and
about 500 ps for the top's channel wiring. The test pins cross the partition
boundary without registers, so that case analysis reaches the clock gates and
the shift path stays whole.

Clock insertion at the partition pins
-------------------------------------

The core clock enters at the south pin, passes the scan clock mux and a root
buffer, and reaches each partition's clock pin over a trunk along the
horizontal channel, with one branch for each column of partitions. The table
gives the mean of each pin's early and late arrival, from ``make
clock-insertion`` on the databases of run record 16.

.. list-table:: Arrival of ``clk`` at the partitions' clock pins (ps)
   :header-rows: 1

   * - Partition
     - Column
     - SS
     - TT
     - FF
   * - 0 (north), 3 (south)
     - west
     - 431
     - 393
     - 375
   * - 1 (north), 4 (south)
     - middle
     - 287
     - 242
     - 215
   * - 2 (north), 5 (south)
     - east
     - 294
     - 246
     - 218

Inside the partition its own tree puts the registers and SRAM clock pins
between 230 and 338 ps behind its clock pin at SS, with a mean of 313 ps
(180 to 271 ps at TT, 155 to 244 ps at FF). The partition's slow Liberty view
states 254 ps. Over both levels the latest register is 743 ps from the pin
at SS with 297 ps of skew (308 ps at TT, 332 ps at FF), against the
specification's 600 ps and 100 ps. The western column's pins are 144 ps later
than the others at SS, which is most of that skew. The top's own registers
alone have 503 ps of insertion and 57 ps of skew.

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
     - Resets the whole chip, the AXI4-Lite slave included, and restarts every partition with its reset values. It is synchronized on ``axil_clk`` by two registers, so the slave sees it on at least two ``axil_clk`` edges however short the pulse, and the core and the slave leave reset on the same ``axil_clk`` edge. While it is asserted, and until its synchronized copy is released, no AXI4-Lite transfer is accepted and ``m_axis_tvalid`` is 0.
   * - ``s_axil_aresetn``
     - Resets the slave's handshake alone. An access under way gets no response, every ready and valid output of the slave is 0, and the register values, the partitions, the collector and the stream are untouched, so a run goes on.

At power-up ``clk`` must run before ``rst_n`` is released. After either reset
ends, the first access is accepted on the first ``axil_clk`` edge at which
its valid is seen; after ``rst_n`` that is the edge at which ``s_axil_phase``
first rises. Both resets are tested alone in mid-traffic by the testbench
(``test=core_reset``, ``test=axil_reset``).

Host sequence
-------------

A measurement at one signal-to-noise point:

1. Write ``CTRL`` = 0 (pause).
2. Write the six ``SEED`` registers of every partition, with different seeds
   in each partition, and ``LLR_OFFSET``, ``LLR_GAIN`` and ``ITER_LIMIT``.
3. Write ``CTRL`` = 3 (``START`` and ``RUN``). The partitions restart with the
   new settings, and the histograms, ``FRAMES`` and the log are cleared.
4. Drain the AXI4-Stream continuously. Each record is a failed frame, in
   frame order.
5. Read ``FRAMES`` and the histogram bins, LO word first, then HI.

Back-pressure on the stream never loses a record. When the log is full for a
partition, that partition's reports wait and its decoder stops, so a host
that stops draining for long lowers the frame rate but not the result.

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
partitions in index order, then through a quarter of the top's own flops, and
ends at ``scan_out[k]``. Shift runs at 100 MHz from ``scan_clk``.

.. list-table:: Scan chains (final netlists of run record 16)
   :header-rows: 1

   * - Chain
     - Partition segment
     - Top segment
     - Length
     - Polarity at ``scan_out``
   * - 0, 1, 2
     - 2,884 flops, not inverting
     - 1,329 flops, inverting
     - 18,633
     - inverted
   * - 3
     - 2,885 flops, inverting
     - 1,329 flops, inverting
     - 18,639
     - inverted

The segments of each level are listed in its ``scan_chains.csv``, with the
first and last flop of each. ``make scan-shift`` shifts a random pattern
through every chain of both final netlists and finds each chain's length and
polarity as listed (run record 19). In functional mode ``scan_out`` shows the
last flop of each chain, which has no reset, so it is unknown after reset
until that flop is first loaded.

Memory BIST
-----------

Every partition has one engine that runs March C- on its eight macros in
parallel, with up to four data backgrounds (solid 0, solid 1 and the two
checkerboards). With ``bist_mode`` at 1 the host writes ``BIST_CTRL`` with
``START`` set and the backgrounds in ``BIST_CTRL.BACKGROUNDS`` (all four after
reset). ``bist_done`` rises when every engine has finished, after 5,132 core
cycles with all four backgrounds and 1,295 with one. ``bist_fail`` then has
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

``make bist-netlist`` runs this on the top's final netlist with every
partition's final netlist in place, at 1.0 GHz. All four backgrounds together
and each alone find no fault, and a stuck-at-0 placed in ``u_rf_sign`` of
partition 2 sets ``BIST_FAIL`` bit 22 and no other (run record 19). The
macros hold test patterns after a BIST run, so a ``CTRL.START`` must follow
before a functional run.

Supply
------

The block is fed at bump pads on M9, at a pitch of 50 um in both directions.
Bump (i, j) stands at (25 + 50 i, 25 + 50 j) um from the die origin and is
VDD where i + j is even, so the die has 80 VDD and 80 VSS bumps. Each pad is
drawn as six M9 strips of 1.6 x 16 um at a pitch of 2.88 um, and these 480
shapes of each net are its block pins. Horizontal M8 straps at 5 um carry the
pads, and vertical M7 straps at 10 um cross every partition's M6 supply pins,
VDD on each partition's centre line and VSS 5 um east of it. Every partition
cell starts on a multiple of 100 um, so the north (R0) and south (R180)
copies see the same pattern of bumps and straps.

The specification allows 3% of static drop on each rail at 0.70 V and 1.25
times the peak workload's power. The drops of the two levels add, so the
limit is shared between them.

.. list-table:: IR drop budget and measured drop at 1.25 times peak (run record 19)
   :header-rows: 1

   * - Level
     - Share at 1.0 x peak
     - Share at 1.25 x peak
     - Measured VDD
     - Measured VSS
   * - partition, from its M6 pins at the top's M7 crossings
     - 1.0%
     - 1.25%
     - 1.13%
     - 1.55%
   * - top, from the bumps to the partitions' pins and the top's cells
     - 1.4%
     - 1.75%
     - 4.53%
     - 6.46%
   * - both
     - 2.4%
     - 3.0%
     - 5.66%
     - 8.01%

The power is that of the peak window of ``test=peak`` on the final netlists,
with each SRAM at its Liberty power plus the specification's 4 mW
(``fakeram7_64x256``) or 2 mW (``fakeregfile_128x64``), so the figures are
estimates. The chip draws 671.3 mW at 1.0 x peak, each partition 110.9 mW of
it.

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases
into ``build/handoff/efe_partition/`` and ``build/handoff/efe_top/``, with a
``MANIFEST.txt`` that names the database of each level and the size and MD5
sum of every file. The views are generated and never committed.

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
     - extracted parasitics; the kit has one rule set, so the three are equal
   * - ``LEVEL_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - constraints of each mode as OpenSTA writes them after reading the project's, at SS

Open items
----------

Each item stands in ``signoff/pending`` with its figure.

.. list-table:: Open items
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Figure
   * - top setup
     - -90.2 ps at SS in func and bist, from the western partitions' ``bist_fail`` across about 600 um of channel to the collector
   * - top hold
     - -11.1 ps at FF in func (``cfg_wr`` to partition 5); in shift -59.1 ps at SS at the AXI4-Lite inputs
   * - partition hold
     - -1.8 ps at FF at ``scan_in[3]``
   * - clock insertion and skew
     - 743 ps and 297 ps at SS over both levels, against 600 ps and 100 ps
   * - slew
     - partition 678 pins over 320 ps at SS, top 225 pins; clock slew 105.4 ps (partition, one pin) and 68.1 ps (top, 7 pins) against 60 ps
   * - IR drop
     - 5.66% on VDD and 8.01% on VSS over both levels at 1.25 x peak, against 3%
   * - frame rate
     - 866.1 cycles a frame for the slowest partition against 768
   * - mutants
     - partition 25 of 30 caught, against 85%
   * - four-state reset on the final netlists
     - ``scan_out`` unknown after reset (run record 19)
