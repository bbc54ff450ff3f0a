Implementation
==============

The partition is hardened once, with its own flow, and placed as a macro at
the top. Both levels are synthesized by Yosys and placed by OpenROAD from
scripts in ``flow/``, driven by the ``Makefile``. Figures marked as
estimates rest on the typical-only SRAM views of the kit.

Partition floorplan
-------------------

Outline
~~~~~~~

The outline holds the cells of the first synthesis and the eight macros at
47% utilization in a 1.2:1 rectangle. Each side is then rounded up so that the
side plus the 12 um channel is a multiple of 100 um, two bump pitches. The
core is inset by 1.08 um (four rows) on every side.

.. list-table:: Outline arithmetic
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells of the first synthesis, before the scan swap
     - 8,710.2 um2
   * - Macros (6 x 1,556.1 + 2 x 280.9)
     - 9,898.4 um2
   * - Core at 47%
     - 39,592 um2
   * - 1.2:1 rectangle, core inset included
     - 220.1 x 183.8 um
   * - Outline, each side plus 12 um rounded up to 300 and 200 um
     - 288 x 188 um

The rounding makes the outline 1.53:1 and leaves the utilization at 36.8% at
the floorplan (scan flops, taps and macros over the core of 53,100 um2). The
height is also the least that holds a frame-buffer column and a
message-store macro, 180.5 um with their halos, in a core of 185.8 um.

Macros
~~~~~~

The kit puts every signal pin of ``fakeram7_64x256`` and
``fakeregfile_128x64`` on the macro's west edge, on M4. The frame buffers
stand in two columns of three, flush with the west and east core edges, bank 0
at the north. The west column holds lanes 0 to 31 of each bank (``u_ram_b*w``)
and is mirrored (MY), so that its pins face east. The east column holds lanes
32 to 63 (``u_ram_b*e``) in R0, so that its pins face west. The read
multiplexers, the shifter, the 64 check-node units and the write-back fill the
band between the columns, whose 512-bit buses leave the macros' inner edges.

The message-store macros (``u_rf_min`` west, ``u_rf_sign`` east) stand at the
foot of the columns, beside the band and the check-node units, with their pins
facing the centre. Every macro has a keep-out of 2.16 um (eight rows) on each
side, where rows are cut, and the stacked macros are spaced by one halo. The
floorplan script finds the macros by master and takes their column from the
instance name.

.. figure:: ../runs/efe_partition_place.png

   The placed partition (run record 18, ``make layout-image``): placement
   density in 2.7 um squares from white (empty) to dark blue (full), macros
   orange, M5 straps green, M6 straps hatched red.

Pins
~~~~

Every signal pin is on the south edge within 40 um of its centre, on M5, at
least 0.48 um apart, with ``clk`` in the middle. The top's horizontal channel
runs along that edge: the north row of partitions is placed in R0 and the south
row in R180, so every pin edge faces the channel. The supply pins are the M6
straps.

Power grid
----------

.. list-table:: Partition grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width, spacing (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5 over the datapath
     - vertical
     - 0.12, 0.072
     - 5.4
     - sparse: about 7% of the M5 tracks
   * - M5 over the macro columns
     - vertical
     - 0.312, 0.072
     - 2.7
     - dense, across the macros' M4 rails, over the macros alone
   * - M6
     - horizontal
     - 0.576, 0.096
     - 2.7
     - straps and block pins

The grid is sized from a budget of resistance per level, taken from the
platform's RC table (the ``set_layer_rc`` values of the ASAP7 platform in
OpenROAD-flow-scripts), which sign-off also uses: per micron of a minimum-width
wire, 70.4 ohm on M1, 46.2 on M2, 20.3 on M4, 19.3 on M5 and 11.9 on M6 at
widths of 18, 18, 24, 24 and 32 nm, and per cut 17.2 ohm on V1 to V3, 11.8 on
V4 and V5 and 8.2 on V6. At the widths of the grid this gives the figures
below. The loads are those of run record 15's sign-off power (110.9 mW at
0.70 V), of which the eight macros drew about half: 6.9 mW in each frame buffer
and 7.5 mW in each message store. The cells draw about 1.8 uA per um2. The
share is 1.0%, 7 mV.

.. list-table:: Drop budget at the typical corner, from the M6 pins down
   :header-rows: 1

   * - Level
     - Resistance
     - Worst load
     - Drop (estimate)
   * - M6, fed every 10 um where the top's M7 crosses
     - 0.66 ohm/um a strap, three straps of each net over a message store
     - a message store, 10.7 mA into an 8.4 um wide macro that one source
       column of each net crosses
     - 2.4 mV (3.2 mV at 0.864 um every 5.4 um, 9.5 mV at 0.288 um)
   * - V5 and M5 over the macros
     - 1.5 ohm/um, fed by M6 every 5.4 um
     - 3.6 mA in each of a message store's three straps of a net
     - 0.6 mV
   * - V4 and the macros' M4 rails
     - 5.1 ohm/um, fed by M5 every 2.7 um
     - 0.24 mA on each of a message store's 44 rails
     - 0.1 mV
   * - M2 to M5 vias (V2 to V4)
     - 46 ohm a crossing, every 5.4 um along a row
     - a clock buffer (about 60 uA)
     - 1.1 mV
   * - M1 and M2 rails
     - 27.9 ohm/um in parallel
     - the same clock buffer, fed from both sides
     - 1.3 mV; 6.3 mV at a row end fed from one side
   * - M6 and M5 over the datapath
     - 0.44 and 3.9 ohm/um
     - the cells' own load between straps
     - under 0.2 mV

Over the datapath the drop of every level is small against the share, so the
M5 straps there stay sparse and the 512-bit buses keep about 93% of M5. Two
places bind. A message store draws 10.7 mA through a narrow macro that only
one source column of each net crosses, so most of its drop is along M6. The
M6 straps are 0.576 um wide every 2.7 um, since the deck bars M6 wider than
0.64 um (59 markers of rule M6.W.2 at 0.864 um in run record 22); twice the
straps at two thirds of the width give a third more M6 metal than before. 

The other place is the row ends beside the columns, where the memory clock's
drivers (``BUFx16f_ASAP7_75t_SL``) sit as close as they can to the macros'
clock pins. Sign-off's worst VDD point of run record 15 was such a buffer
2.2 um from the first core strap, fed from one side (6.3 mV, 0.905%, the
budget's figure for that case). Records 18 and 22 widened the column grid's
halo to 5.4 um to reach over those rows, but a macro grid's straps cover the
macro alone and its halo clears the core's straps, so the core strap nearest
the east row ends was removed and the drivers there were fed from 6 um away.
The halo is now the 2.16 um keep-out, and the datapath straps are offset so
that the nearest pair stands 2.2 um inside both columns' row ends, the least
that one 5.4 um pitch allows at both ends (they are 215.0 um apart). The top's M7 straps cross the M6
straps at the same places in every copy, and the partition's drop is
analysed with its sources there (``make ir-sources``).
``flow/efe_partition/ir.tcl`` estimates the drop on a database with its
tree. Its results and those of sign-off are given in the run records.

Taps (``TAPCELL_ASAP7_75t_L``) stand 25 um apart in every row, with one at each
row end and at each row cut beside a macro. The early sign-off run finds every
placed cell within the kit's distance of a tap.

Clocks and constraints
----------------------

The constraints are in ``constraints/``, one file for each level and mode,
in ps and fF. Each file sets the clocks, the case analysis of the mode pins,
the drivers and loads at the boundary, a 5% early and late derate on cells
and nets, and the port delays against the mean clock arrival at the registers
(``at_mean_arrival`` of the sign-off library).

.. list-table:: Partition constraints
   :header-rows: 1

   * - Mode
     - ``clk`` (ps)
     - ``test_mode``, ``scan_en``, ``bist_mode``
     - Functional ports
     - Scan ports
   * - ``func``
     - 1000
     - 0, 0, 0
     - 600
     - 600
   * - ``shift``
     - 10000
     - 1, 1, 0
     - 600
     - 4000
   * - ``bist``
     - 1000
     - 0, 0, 1
     - 600
     - 600

The 600 ps of external delay leave 370 ps inside the partition after the
30 ps of setup uncertainty, for the boundary register and its wire. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF, as at the top. The
SRAM views are typical only, so the macros carry a 10% derate in place of 5%.

.. list-table:: Top constraints
   :header-rows: 1

   * - Clock or port
     - ``func``, ``bist``
     - ``shift``
   * - ``clk``
     - 1000 ps at the port
     -
   * - ``axil_clk``
     - 2000 ps, high for one core pulse (edges 1, 2 and 5 of ``clk``), generated on the gate output ``u_clock_gen.u_axil_gate.u_icg/GCLK``
     -
   * - ``axil_clk_out``
     - forwarded, generated on the port from the gate output
     - forwarded, generated on the port from ``scan_clk``
   * - ``scan_clk``
     -
     - 10000 ps at the port
   * - ``s_axil_*``
     - 1000 ps against ``axil_clk``
     - 1000 ps against ``scan_clk``
   * - ``m_axis_*``, ``bist_done``, ``bist_fail``
     - 450 ps against ``clk``
     - 1000 ps against ``scan_clk``
   * - ``scan_in``, ``scan_out``
     - 600 ps against ``clk``, hold only
     - 4000 ps against ``scan_clk``
   * - ``rst_n``
     - maximum delay 1000 ps, no hold check
     - the same

The AXI4-Lite clock is defined on the output of its clock gate, not on the
divider register, since the gate's enable has no timing arc to its output and
the latency then follows the core clock alone. ``rst_n`` is asynchronous and
enters only the reset synchronizer, so it has no input delay. The
synchronizer's output gates ``m_axis_tvalid`` and reaches the AXI4-Lite ports
only through two more ``axil_clk`` registers. Its release is
bounded by a maximum delay of one core period with ``-ignore_clock_latency``,
and its hold check is removed. At the top, ``func`` and ``bist`` also time no
setup from ``scan_in`` or to ``scan_out``. With ``scan_en`` at 0 every scan
flop takes ``D``, so ``scan_in``, whose only loads are the ``SI`` pins of
partition 0's first flops, carries no data in those modes, and the tester
samples ``scan_out`` only in ``shift``. Their hold checks stay, since they are
the shift mode's checks on the same wires and clock tree, and the flow
repairs hold on the functional constraints alone. Apart from the case
analysis of the mode pins, these are the only exceptions at either level.

In ``shift`` the forwarded clock ``axil_clk_out`` is generated from
``scan_clk`` at its port. Generated from the gate output, as in ``func``,
sign-off's timing run on the synthesized top had not ended after 16 minutes,
and the cause was not found.

In ``shift`` the case analysis holds the test enable of every clock gate at
1, and OpenSTA then passes no clock edge through the gate. The flow's own
timing of that mode therefore covers only the ungated registers and the scan
ports; sign-off times all of them.

Partition clock tree
--------------------

``clk`` enters at the middle of the south edge and reaches four architectural
clock gates: noise, decoder, memories and BIST. The configuration and report
registers stay ungated. Synthesis adds no clock gates of its own in the
partition, so exactly one gate stands on every path. Gates that synthesis had
added behind the architectural ones doubled the depth of the tree, and its
balancing took the registers' mean latency to 509 ps (run record 10).

The cts stage swaps the four gates from the wrapper's ``ICGx1_ASAP7_75t_R``
to ``ICGx4_ASAP7_75t_SL``, since each drives a whole subtree, and then builds
the tree with ``clock_tree_synthesis`` from SLVT ``BUFx8``, ``BUFx12f`` and
``BUFx16f`` buffers, rooted at a ``BUFx16f``, with leaf clusters of up to 20
sinks within 40 um. Clock wires are estimated on M5, whose resistance per
micron is about a third of the platform's default estimate, and the tree is
routed on M4 and M5. The leaf clusters took the registers' spread at SS from
66 to 36 ps on placement's wire, at the same mean latency (a trial on run
record 15's placement).

The clock nets above the leaves are given a rule of twice the width and
spacing on M4 and M5 before the global route, and the ``clk`` port's own net
keeps the stock rule. At the stock width the router took the long nets below
the gates down to M2 and M3, and the registers came out 53 ps later and
53 ps wider on the global route than on placement (run record 18). With the
rule the global route matched placement's estimate within 1 ps of the mean,
and the finished partition's slow view measures the registers at 238.5 to
278.0 ps from the pin, mean 257.2 ps (run record 22).

The memory gate feeds only the eight SRAM clock pins, so they sit on a branch
of their own. ``balance_macro_clocks`` brings each pin towards a lead of 25 ps
over the registers' mean at SS. A late pin moves to a new ``BUFx16f`` fed one
level up its branch, never above its gate. An early pin gets a delay buffer.
The lead counts in the spread over every sink, which is budgeted at about
60 ps, so it is kept small and the hold repair buffers the SRAM inputs for
the rest of their 50 ps hold time.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port delays follow the registers' mean arrival. Setup is repaired
with a margin of 5 ps, then hold with a margin of 10 ps at the SS and FF
corners together, with ``test_mode``, ``scan_en`` and ``bist_mode`` free so
that shift and BIST paths are repaired too. On the global route's
parasitics, slew and capacitance are repaired again with every mode pin
free, since routing had left 678 pins over the slew limit (run record 13).
Setup is then repaired with a margin of 50 ps and ``bist_mode`` free, so
that the functional and BIST paths into the frame buffers are repaired
together, and hold with every mode pin free. With the pins free the
functional constraints hold every hold check of ``shift``, whose port delays
and clock edges are the same, and the stage reports setup, hold and slew in
each mode's own constraints. Every signal port has a buffer
(``buffer_ports`` in placement, with the mode pins free). Run record 11 had lost 43.5 ps of setup between
the global route (+5.0 ps) and sign-off (-38.5 ps in ``func``, -65.1 ps in
``bist``), where the flow had repaired ``func`` alone.

The tree builder clones the memory gate (``clone_1_u_gate_memory.u_icg``),
since that gate's SRAM sinks stand in two clusters, one in each column. The
clone is kept: sign-off's ``rtl`` check accepts cloned gates, and a trial that
replaced the clone by a buffer on the gate's output left the SRAM clock pins
98 ps behind the registers' mean instead of 30 ps ahead of it.

Each timing view is written in a session with its own corner alone. The
clock pin's ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give
the registers' earliest and latest measured arrival at that corner, each
register's early and late arrival averaged. The library comment also gives
the mean, and ``build/efe_partition/efe_partition_CORNER_clock.csv`` gives
all three for the top. The model's own arcs counted the early derate and the
macros' clock pins, and gave 196 ps where the earliest register stood at
293 ps (run record 15).

Top floorplan and clock trunk
-----------------------------

The top places ``NUM_PARTITIONS`` (6) copies of the partition in two rows of
three, the north row R0 and the south row R180, each in a cell of its outline
plus the 12 um channel (300 x 200 um), so that every pin edge faces the band
between the rows. The band and its two half channels span 100 um and hold
the collector, whose logic soft blockages keep between the south row's two
vertical channels (x = 300 to 600 um). The die is 3 x 300 = 900 um by
2 x 200 + 100 = 500 um (450,000 um2). The AXI4-Lite pins stand on the south
edge within 40 um of the western vertical channel, every other pin and
``clk`` within 40 um of the eastern one. The column arrangement of the
architecture (1000 x 400 um) stays selectable with ``TOP_ARRANGEMENT=column``;
run record 17 gives the trial that chose the band. Every partition cell
starts on a multiple of 100 um, so the 50 um checkerboard of bumps maps onto
itself under R180 and every copy sees the same supply pattern.

``scripts/bumps.py`` writes the bump list for the die (``scripts/bumps.toml``,
90 VDD and 90 VSS pads on M9); the floorplan stage reads it, and sign-off
takes the same points as the top's power sources. Over the partitions M7
pairs stand every 2.5 um, from a grid of the partitions' own, and cross
their M6 pins, VDD on every partition's centre line and VSS 1.25 um east.
Over the cells the M7 pitch is 10 um, since each strap there takes via stacks
down to the rails through the signal layers. M8 straps at 5 um carry the M9
pads. Each pad's M9 strips run on 15 um towards the next pad of the column,
so that a pad lands on nine M8 straps of its net rather than three, and M9
straps between the pad columns, a pair every 5 um, join every M8 strap of
their net through V8 arrays. The core grid reaches the M1 and M2 rails by via stacks from M7 with
a cut pitch of 78 nm, so that their V6 cuts stand 46 nm apart against the
deck's 45 nm (73,263 breaks of that rule with pdngen's default arrays in run
record 15, none in record 16).

.. list-table:: Top grid resistance (kit values as the flow sets them; M8 and M9 take M7's)
   :header-rows: 1

   * - Level
     - Drawn
     - Resistance
   * - M9 straps, per net
     - 1.5 um every 5 um between the pad columns, about 9 um in every 50 um
     - 0.401 ohm a square, 2.2 ohm a square across the die upright
   * - V8, strap or pad on M8
     - 40 nm cuts at 120 nm, about 130 a crossing
     - 6.3 ohm a cut, 0.05 ohm a crossing
   * - M8, per net
     - 1.5 um every 5 um (the deck's 1 um spacing between wide edges)
     - 0.401 ohm a square, 1.34 ohm a square across the die
   * - V7, M8 on M7
     - cut pitch 78 nm, about 100 cuts a crossing
     - 8.2 ohm a cut, 0.08 ohm a crossing
   * - M7, per net
     - 0.544 um every 2.5 um over the partitions, every 10 um elsewhere
     - 0.401 ohm a square, 1.8 ohm a square upright over the partitions
   * - V6, M7 on a partition's M6 pin
     - cut pitch 0.34 x 0.08 um, about 7,900 crossings a partition and net
     - 8.2 ohm a cut

``make top-ir-levels`` analyses the floorplan's grid above M6 with each
partition at sign-off's power and makes each level ideal in turn; the drop
that a level removes is its share (the shares overlap). On record 28's grid,
with 1.44 um M8 straps and M7 every 10 um, M8 held 1.5 of the 1.82% on VDD,
since each pad fed only three M8 straps that carried its current sideways.
The grid above gives 1.24% on VDD and 1.35% on VSS, of which M8 holds 1.0,
M7 0.44, the pads and M9 0.4 to 0.45 and the vias 0.03 to 0.21 points; with
the partitions' M6 pins ideal the drop falls to 0.04% (run record 29).

``clk`` enters at the foot of the eastern vertical channel and passes the
scan clock mux (``AO21x2_ASAP7_75t_SL``) and a root buffer (``BUFx12f_ASAP7_75t_SL``)
at the pin. The root buffer drives the channel's riser alone. At its top in
the band stand the heads of three trunk branches, one for each column of
partitions, and a second ``BUFx12f_ASAP7_75t_SL``, the collector's root,
which carries the collector's own tree and the clock gates that make a
generated clock. The collector's tree is built by ``clock_tree_synthesis``
with the partitions' clock pins disconnected. Each branch has the same number of
``BUFx16f_ASAP7_75t_SL`` repeaters, at most 125 um apart along the band, and ends in one leaf buffer beside each partition's clock pin.
The trunk's nets carry a non-default rule of double spacing on M2 to M7 at
the minimum width. The kit's extraction rules give each layer one width, so
a wider trunk is extracted at the minimum width's resistance, while the
global route's estimate credits the width: with 0.12 and 0.16 um the
collector's registers were clocked 121 ps later at FF on sign-off's
extraction than on the estimate (run record 29). The tree builder moves the mux, a gate on
the clock path, to its sinks' centroid; the stage puts it back at the pin,
which cut the collector registers' latency from 457 to 310 ps at SS in a
trial. The builder may also clone the mux for a far cluster of sinks and
buffer the port's net out to both copies in the band. The stage then turns
the clone into a buffer where it stood and connects the mux straight to the
port, since with the mux at the pin the port's net ran 250 um up to those
buffers and back (run record 23). A register left on the root net gets a
leaf buffer, because the estimate then treats the net as a signal wire.

The builder is run with a delay-buffer derate of 0, and the chains of delay
buffers that its own latency balancing hangs on the mux's output and inside
the collector's tree are removed. The builder balanced its macro sinks, the clock gates with their
subtrees, against the registers, and since the AXI4-Lite gate's registers
reach down to the pins it put about 450 ps of delay buffers ahead of the
collector's trees. The stage moves that gate onto a branch of its own and
balances the collector itself, so that delay only made the trunk later
(run record 23). The branch from the collector's root to the gate carries a
``BUFx8_ASAP7_75t_SL`` repeater every 80 um, since the gate stood 230 um from
the root and its clock pin saw 416.7 ps of slew on the bare wire (run record
26).

The tree builder clones the AXI4-Lite clock gate where its registers stand
in two clusters, and the setup repair before the tree clones it as well. A
clone carries none of the generated clock that the constraints define on the
gate, so the stage tells the repair not to clone gates and moves each clone's
loads back onto the gate's own net. In run record 17 the clone drove the
forwarded clock's port, and the AXI4-Lite inputs were timed from a clock of
no latency.

The builder puts a clock gate at the middle of its registers' extent, so a
few registers apart pull a gate away from the rest. Before the builder runs,
the stage splits each gate that synthesis added whose extent's middle stands
over 50 um from the median of its registers' positions: the registers over
50 um from that median go, in groups by position, to copies of the gate on
the same clock, enable and scan-enable nets, each copy at its group's
centroid (``clock_gate_split_N``). In run record 36 the AXI4-Lite slave's
gate ``_30897_`` drove 28 registers near y = 198 um and five at y = 20 to
79 um on the placed database, stood at y = 110 um on the AXI4-Lite gate's south branch, and clocked
its registers at 673 to 710 ps at SS, against 555 ps for the slave's other
registers at the pins, after a clock path from y = 218 um down to 57 um and
back up.

Once the tree is built, clock wires are estimated at M5's minimum-width
resistance (19.3 ohm/um) with 0.10 fF/um, about the capacitance that the
double spacing gave in extraction; the global route's estimate ignores the
spacing and reads the trunk's nets about twice as capacitive (run record
29).

Balancing works on a global route's parasitics at SS. Delay cells ahead of
the nearer branches bring every partition's clock pin to the farthest one's
arrival. The partition's registers are taken to sit at that arrival plus the
mean insertion of the partition's own tree at SS, which the stage reads from
``efe_partition_slow_clock.csv`` beside the partition's views, so that the
target follows the tree that the views' arcs carry. The stage stops if the
file is missing. Before that, the collector's registers of the core clock
are balanced among themselves by group: the registers behind each clock gate
that synthesis added, with the gate's clock pin as the group's head, and the
ungated registers under each buffer of the builder's register tree. Delay
cells ahead of each head bring every group's mean to the latest group's, at
SS on the placement's estimate. The builder's own balancing had left the
ungated registers some 180 ps ahead of the gated ones on the global route,
so that balancing the collector's mean to the partitions left them early
on the stream's ready input and on the scan chains' hops into them (run
record 34). Delay cells ahead of the collector's root then bring its
registers to the partitions' time, and the AXI4-Lite clock gate gets a
branch of its own from the collector's root. On the finished partition's views (its
tree's mean 259.7 ps at SS) the partitions' clock pins stand at 245 to
251 ps at SS, their registers at 505 to 511 ps on the views' mean and at
529 ps on the latest, and the collector's registers at 528 ps (run record
26). Setup is repaired once on ideal clocks before the
tree, since the collector's logic leaves placement up to 700 ps short, and
setup and hold are repaired after it as in the partition, with a hold margin
of 10 ps. The top's scan inputs, whose paths carry no logic, bind the
margin: 20 ps gave 4,337 hold endpoints and 8,434 hold cells in the tree
stage, 10 ps gave 2,285 and 5,614 (run record 20). The repair after the global route gives the partitions'
inputs 10 ps more, through the hold uncertainty at their clock pins, since
detailed routing and extraction took up to 21 ps of hold slack there in run
record 16.

The AXI4-Lite clock is generated on its gate's output, and in a session with
both corners loaded OpenSTA gives it one corner's latency up to the gate at
the other corner as well. On the tree stage's database of run record 26 such
a session read hold at -207.5 ps at FF and setup at -177.8 ps at SS on the
AXI4-Lite paths, where a session with one corner read -24.6 and -2.1 ps, and
the stage's hold repair added 3,951 cells, against 1,981 with those paths
left out. The paths that start or end at ``axil_clk`` are therefore set false in
the sessions of the tree and global route stages, and two steps after the
global route repair them with one corner loaded: setup at SS, then hold at FF.
The stage's report of every mode likewise runs one session for each mode and
corner, on the global route's parasitics written as SPEF.

The synchronized reset reaches the collector and the AXI4-Lite slave's logic
in the band, the core's registered copies of the reset there, the
AXI4-Lite readies' registers, and the stream's valid gate at the south
edge, whose other input is the stream's register in the band. Synthesis
buffers its fanout, and placement put those buffers at the centroid of their
loads in the band, so the valid gate took the reset up the channel and back
(``m_axis_tvalid`` at -512.5 ps after placement, run record 23). The
placement stage removes those buffers before ``repair_design``, which
buffers the net on the placed loads. It also moves the synchronizer's four
registers to the foot of the band, above their column, and the valid gate
beside its port's buffer: global placement put the synchronizer at the south
edge beside the slave and the gate in the band, so that the reset ran up the
band and back down to the port (-581 ps at SS on the global route, run
record 34). The slew step after the global route buffers the reset's branch
to the valid gate again, with a ``BUFx12f_ASAP7_75t_SL`` beside the
synchronizer and one every 75 um along its route: the foot of the band, the
channel between the south partitions nearest the gate, and the south edge.
The earlier stages' repairs had taken it from the channel 128 um back along
the edge and then forward to the gate, and it missed ``m_axis_tvalid`` by
84 ps at SS after the repair steps (run record 35).

The slew step after the global route places one tie cell beside each tied
input and legalizes the ties before it routes: each partition has two tied
inputs (``cfg_addr[4]`` and ``cfg_addr[5]``), and the tie repair puts the
north row's ties inside the blocks' edge, where their nets had no capacity.

Scan
----

Synthesis maps every register to ``DFFHQNx*``, which the floorplan stage
swaps for ``SDFHx*`` of the same drive and flavour before placement, with
``D``, ``CLK`` and ``QN`` kept and ``SE`` on ``scan_en``. The clock gates
that synthesis adds have their test enable tied low, and the same stage joins
them to ``test_mode``, as the RTL's own gates are. After global placement the
flops are cut into four chains by location: the core is divided into four
upright strips of equal flop count, and each chain walks north through the
west half of its strip and back south through the east half, in rows of
5.4 um taken alternately east and west. Both ends of every chain thus lie near
the pins. The chain's last flop drives ``scan_out`` through a buffer.

The kit's scan flops have only ``QN``, the inverse of ``D`` or ``SI``, so
each stage of a chain inverts and a chain of odd length gives ``scan_out``
inverted. The lengths
and polarities are written to ``build/efe_partition/scan_chains.csv`` for the
shift simulation. A chain never ends on a synchronizer's first stage.

At the top, the synthesized netlist already carries each chain from
``scan_in[k]`` through the partitions in index order to ``scan_out[k]``, and
the top's own flops are added at the tail, so that every partition's scan
pins keep the connections that equivalence compares. The collector column's
flops are cut into four upright strips of equal count, and each strip is
walked from north to south in rows of 5.4 um taken alternately east and west,
between the last partition's ``scan_out[k]`` and the buffer of the port
``scan_out[k]`` at the south edge. Buffers that placement's repair left on
the old wire between those two pins are removed. The segments are written to
``build/efe_top/scan_chains.csv``.

Sizes
-----

Synthesis maps for a logic budget of 750 ps, the 1000 ps period less the
flop's clock to output (80 ps), setup (30 ps), uncertainty (30 ps), the 5%
derate (50 ps) and 60 ps of placed wire. The first synthesis of the
partition gave the following.

.. list-table:: Partition size
   :header-rows: 1

   * - Item
     - Cells
     - Area (um2)
   * - first synthesis
     - 63,893 (59,905 without buffers and ties)
     - 8,710
   * - flops, all swapped for scan flops
     - 10,961
     - +799 for scan
   * - after placement and repair
     - 66,538
     - 9,980
   * - hold buffers at the SRAM inputs, estimate
     - 8,720
     -
   * - partition, estimate before the tree
     - 75,258
     -

The hold estimate counts five buffers for each SRAM input that logic drives:
6 x 264 on the frame buffers (``ce_in``, ``we_in``, six address and 256 data
bits) and 2 x 80 on the message store (``ren_in``, ``wen_in``, two addresses
of seven bits and 64 data bits), 1,744 pins in all. The write masks are tied
and need none. The partition is 2.7 times the plan's 28,000 cells and above
the locked ceiling of 56,000 placed cells. The sign-off size check allows 1.5
times the ceiling in the synthesized netlist without buffers and ties
(84,000), which the 59,905 logic cells meet.

The top, synthesized with the partition as a black box, has 21,730 cells of
its own at ``NUM_PARTITIONS`` = 8, 20,373 at 7 and 18,900 at 6. The total of
placed cells is ``NUM_PARTITIONS`` x 75,258 plus the top's own:

.. list-table:: Total placed cells
   :header-rows: 1

   * - ``NUM_PARTITIONS``
     - Partitions
     - Top
     - Total
     - Against 241,000
   * - 6
     - 451,548
     - 18,900
     - 470,448
     - +229,448
   * - 7
     - 526,806
     - 20,373
     - 547,179
     - +306,179
   * - 8
     - 602,064
     - 21,730
     - 623,794
     - +382,794

Six partitions come nearest, at 1.95 times the total, so ``NUM_PARTITIONS``
is 6, the default of ``efe_top``. A partition of 37,000
placed cells would bring six to 241,000, and one of 27,400 would bring
eight, the plan's figure. The top's own cells are synthesis counts, without
placement repair.

Flow
----

The flow is a sequence of OpenROAD and Yosys scripts, one for each stage,
that read the block's settings from ``flow/BLOCK/``. Each stage writes its
database to ``build/BLOCK/`` and a line of figures to a ``.csv`` beside it.
OpenROAD runs with the thread count of ``THREADS`` (eight by default). Synthesis lists the RTL files that its
level uses in ``synth.d``, which make reads, so that an edit of the top's RTL
does not rebuild the partition.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Output
     - Work
   * - synthesis
     - ``flow/stages/synth.tcl``
     - ``synth.v``
     - Yosys, flat, SS Liberty of all three flavours; at the top only, clock gates (``ICGx1_ASAP7_75t_R``, groups of eight flops or more) ahead of flop mapping; LVT flops; ABC mapping for a logic budget of 750 ps, after which the RTL's kept wires lose their attribute, so that constant ones are not buffered; no adder map; ``DFFHQx4`` and the kit's other excluded cells barred
   * - floorplan
     - ``flow/stages/floorplan.tcl``
     - ``1_floorplan.odb``
     - outline, macros and pins (``floorplan.tcl``; at the top also a buffer at every switching port), scan flops, taps, grid (``pdn.tcl``)
   * - global placement
     - ``flow/stages/global_place.tcl``
     - ``2_1_global.odb``
     - timing-driven placement at a density of 0.50 with one reweight (at the top 0.45, and the reweight's resizing is not kept, since its buffers were placed at 29% overflow), scan stitching, flow checks
   * - repair and detailed placement
     - ``flow/stages/detail_place.tcl``
     - ``2_2_repair.odb``, ``2_place.odb``
     - ``repair_design`` (``eco.tcl``) with the case analysis of the mode pins lifted, so that ``scan_en``, ``test_mode`` and ``bist_mode`` get buffer trees (at the top, the synchronized reset's synthesis buffers are removed first, and the synchronizer and the stream's valid gate moved); legalization, mirroring
   * - clock tree
     - ``flow/stages/cts.tcl``
     - ``3_1_tree.odb``, ``3_cts.odb``
     - gate sizing, synthesized gates split where a few registers stand apart, and tree (``cts.tcl``), constraints read again with the tree built, macro clock balance (at the top, the collector's register groups first), ``repair_design``, setup repair, hold repair at both corners with the mode pins free
   * - global route
     - ``flow/stages/grt.tcl``
     - ``4_1_grt.odb``
     - layers and capacity (``route.tcl``), global route with no overflow allowed, antenna repair, setup and hold repair on routed parasitics, incremental route; at the top, every mode reported at each corner in a session of its own, then the repair steps of ``grt_repair.tcl``, one session each: the reset's branch to the stream's valid gate, ties and slew, hold in ``shift``, ``func`` again, setup at SS alone and hold at FF alone, and hold in ``shift`` at SS alone and at FF alone, since the sessions with both corners set the AXI4-Lite paths false
   * - detailed route
     - ``flow/stages/drt.tcl``
     - ``4_2_route.odb``
     - ``detailed_route`` on the global route's guides
   * - hold ECO (partition)
     - ``flow/stages/eco_hold.tcl``
     - ``4_3_eco.odb``
     - on extracted parasitics with the mode pins free: a ``BUFx2_ASAP7_75t_R`` beside each endpoint pin under a 5 ps hold target, up to four a pin, none where setup at the pin is under 20 ps; only the new buffers are legalized; the touched nets take a new global route, and then every signal and clock net is routed again in detail on the kept guides, since a detailed route of the touched nets alone moved untouched wide-rule clock nets and left an open in the saved database (run record 25); clock nets on the wide rule that reach a macro pin go back to the stock rule, and nets on markers of the router's checker (``drt::check_drc``) that the routed database did not have are routed once more. The routed database's parasitics come from a session of their own (``scripts/extract_spef.tcl``)
   * - hold ECO (top)
     - ``flow/efe_top/eco_hold.tcl``
     - ``4_3_eco_in.odb``, ``4_3_eco_clk.odb``, ``4_3_eco_bal.odb``, ``4_3_eco.odb``, ``4_4_eco.odb``
     - one session a step, each with one corner loaded, since a session with both mistimes the AXI4-Lite clocks: the routed database's nets renamed as below and extracted; a clock leaf whose registers stand over 50 um from their centroid split, its registers halved about the middle of their wider extent until every group fits, with a copy of the leaf buffer on the same input net for each group but the largest; clock leaf buffers that stand over 40 um from the centroid of their (largest) group moved there with the tree builder's dummy loads, legalized with every other cell locked, their nets routed again and the database extracted (step ``clock``; run record 31 moved three AXI4-Lite leaves), and the loads of the AXI4-Lite gate that stand over 100 um from it put behind a ``BUFx12f_ASAP7_75t_SL`` repeater half way to their centroid, since the balance step below reroutes the gate's 230 um south wire and left two clock pins at its end at 0.47 ns of slew without one (run record 32); at SS on that extraction, the AXI4-Lite registers evened (step ``balance``, ``eco_balance.tcl``): the tree builder's delay buffers stacked on their driver behind the gate taken out, each branch of the gate's output delayed to the latest by SLVT buffers ahead of it, the reading corrected for the wire that the first new cell's unrouted input drops, and the gate's feed moved behind a tap buffer up the collector's chain of delay cells to where its registers stand nearest the collector's; then each register or clock gate of the collector that misses setup at SS on that extraction delayed by ``BUFx2_ASAP7_75t_SL`` cells ahead of its clock pin, to +10 ps of slack at most and while the paths that it launches keep 25 ps (useful skew, since run record 35's extraction left the error log's ready registers 45 ps ahead of the collector's mean; on run record 36's layout it found no miss), routed and extracted (run records 32 and 36); the hold misses under a 5 ps target (20 ps at a partition's input pin, since flat timing read 12 ps less hold there than the partition's view, run record 30) counted at FF and at SS in ``func`` and in ``shift`` (up to six ``BUFx2_ASAP7_75t_R`` a pin, the largest count of the four); the buffers inserted at SS, each only while setup at the pin keeps 15 ps after the last buffer's measured cost; the new cells legalized, the touched nets routed globally, and every net routed again in detail on the kept guides, after which each supply via stack that the router's last markers name beside a signal wire is removed from the M2 rail to the M7 strap where its rail keeps another stack, since routing the signal net again does not clear such a marker; hold at FF read back in both modes; then the four hold steps and the fix once more on that database and its extraction (``ECO_ROUND=2``, ``4_4_eco``), since run record 36's first round left one scan hop 10.8 ps short at FF once routed. Every SPEF read stops on a pin that the design lacks (``STA-1652``)
   * - finish
     - ``flow/stages/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - decaps and fillers in every row, the database and DEF before extraction, netlist without physical cells, extraction with the platform's rules
   * - threshold-swap ECO
     - ``flow/stages/eco_swap.tcl``
     - ``final.odb``, ``final.def``, ``final.v`` again
     - on the extracted parasitics at every corner (at the top at SS alone, ``SWAP_CORNER=slow``), with ``bist_mode`` free: cells on paths under a 10 ps setup target move to their SLVT twins (same footprint, no wire moved), except cells that drive a clock net, since the search's paths include the launch clock; a round that lowers hold is undone. At the top, hold at FF is read back on the finished database in ``func`` and ``shift`` (``eco_hold.tcl``, steps ``check_func`` and ``check_shift``)
   * - net names (top only)
     - ``flow/efe_top/names.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` again
     - nets that share an instance's name get the suffix ``_net``, since Yosys rejects the pair and a SPEF reader takes such a net's internal nodes for the instance's pins (``flow/efe_top/net_names.tcl``); the routed ECO has renamed them already, so this finds none unless a later step made one; extraction again
   * - GDS
     - ``scripts/stream_gds.sh``
     - ``final.gds``
     - the DEF streamed by KLayout with the kit's cell layouts and any hardened block merged in; the kit's SRAM macros have no layout
   * - views
     - ``flow/stages/views.tcl``
     - ``efe_partition.lef``, ``efe_partition_{slow,typical,fast}.lib``
     - one session for each corner with that corner alone loaded, from the ``func`` constraints without the port driver; the abstract LEF in the typical session
   * - timing
     - ``flow/stages/report.tcl``
     - ``reports/STAGE.MODE.txt``
     - one session for each mode, SS and FF corners, slack by unit

Checks
------

The global placement stage stops on an endpoint without a constraint, a
name in the constraints that matches nothing, a macro that is not fixed,
outside the core, off the grid, wrongly oriented or overlapping another, and
a supply pin or grid that is not connected. ``make check-flow-fails`` feeds
each of these checks a bad input (a constraint on a missing port, a flop fed
by an undriven net, a macro moved off the core, a flop cut from VDD) and
passes only if all four stop. ``scripts/check_floorplan.tcl``
holds a placed partition and the flow's settings to the floorplan and scan
targets below. ``make check-floorplan-fails`` moves one frame buffer 10 um off
its column edge and passes only if the check rejects it.

.. list-table:: Floorplan and scan targets
   :header-rows: 1

   * - Target
     - Rule
   * - outline
     - each side plus 12 um a multiple of 100 um
   * - utilization
     - cells, taps and macros at most 55% of the core (47% at the first synthesis, plus scan and repair)
   * - keep-outs
     - no cell within 2.16 um of a macro, judged once the cells are legal
   * - macros
     - three frame buffers flush with each of the west and east core edges, west MY and east R0, every macro's pins facing the centre, all fixed
   * - pins
     - signals on the south edge within 40 um of its centre and on M5 or below; supply pins on M6
   * - routing layers
     - signals on M2 to M5 in the flow's settings and in any wiring; the grid no higher than M6
   * - scan
     - every scan flop on exactly one of four chains from ``scan_in`` to ``scan_out``, lengths within one flop, no chain ending on a synchronizer's first stage, every ``SE`` on ``scan_en`` and every clock gate's test enable on ``test_mode``

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Does
   * - ``synth``, ``floorplan``, ``place``, ``timing``
     - the partition through each stage
   * - ``top-synth``
     - the top, with ``efe_partition`` as a black box
   * - ``early``
     - the sign-off command's early checks on the placed partition and the top's netlist
   * - ``check-floorplan``, ``check-floorplan-fails``
     - the floorplan check, and its rejection of a moved macro
   * - ``check-flow-fails``
     - the flow checks' rejection of four bad inputs
   * - ``ci-flow``
     - the partition through global placement with its checks, the top's synthesis, the floorplan check and the early checks of both levels
   * - ``partition-global``, ``check-floorplan-global``, ``early-partition-global``
     - the partition through global placement, and the floorplan check and early checks on that database, as ``make ci`` runs them
   * - ``layout-image``
     - a picture of the placed partition in ``runs/``
