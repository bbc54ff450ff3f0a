Top: second pass with the fixes that record 15 found
====================================================

The top was built again from synthesis to GDS at commit ec4f429 (``make
top-final``, eight threads) with five changes that record 15's reports
called for. The partition was not rebuilt. Its synthesis script changed, so
the partition's synthesis was run again in a scratch folder: its netlist was
byte-identical with the one in the build folder, and ``make -t final views``
then marked the partition's stages as current. The partition's sign-off run
was repeated on the same layout and gave record 15's verdict and figures.

Changes
-------

- Synthesis: the RTL's ``(* keep *)`` wires in the collector's compare trees
  lose their attribute once ABC has mapped the logic. The constant bits of
  those trees had each become a ``BUFx2`` on one tie cell (175 buffers on
  ``_29064_``, 3.6 ns of slew). The top's netlist has 855 fewer cells
  (18,037 by sign-off's count, against 18,892), and each of its two tie cells
  drives 6 pins in the final netlist.
- Floorplan: ``buffer_ports`` gives each of the 192 switching ports a
  ``BUFx2`` at the pin (record 15: 18 ports met logic directly).
- Grid: the core grid's M2 to M7 via stacks take a cut pitch of 78 nm. Their
  V6 cuts now stand 46 nm apart, where they stood 34 nm apart against the
  deck's 45 nm.
- Scan: the top's flops form the tail of each chain, behind the last
  partition, so partition 0's ``scan_in`` pins keep the synthesized
  netlist's connections. Four segments of 1,329 flops run from north to
  south through the collector column to the ``scan_out`` buffers.
- Constraints: in ``shift``, ``axil_clk_out`` is a clock generated from
  ``scan_clk`` at its port. Generated from the gate output, as in ``func``,
  sign-off's timing run on the synthesized top had not ended after 16
  minutes, for a cause that was not found; it ends in 14 s now. In
  ``func`` and ``bist``, setup is not timed from ``scan_in`` or to
  ``scan_out``: the first build with the new chains left -360 ps at partition
  0's ``scan_in`` against the 600 ps functional budget, on a path that carries
  no data while ``scan_en`` is 0. Hold stays timed there.

Flow
----

.. list-table:: Top flow, record 14 against this run (SS, ps)
   :header-rows: 1

   * - Stage
     - WNS, record 14
     - Hold, record 14
     - WNS, record 16
     - Hold, record 16
     - Cells, record 16
   * - placement
     - -146.6
     - -9.2
     - -171.8
     - 5.8
     - 21,019
   * - clock tree and repair
     - -183.4
     - -179.9
     - -28.0
     - -43.1
     - 28,185
   * - global route and repair
     - -173.2
     - -174.4
     - +3.8
     - +10.0
     - 28,754
   * - final, extracted, func and bist at every corner
     - -58.0
     - -169.3
     - -33.6
     - -7.6
     - 28,754

Hold repair added 612 buffers (54 after the tree, 558 after the global
route), where record 14 added 6,308: most of those had served the top's own
flops at the chain heads and the scan inputs. Global routing ended with no
overflow and detailed routing with no violation. The threshold-swap ECO
undid its only round, since it lowered hold below -7.6 ps.

Sign-off
--------

The two levels' ``signoff run --record`` ran by hand, in the order and with
the output folders that ``make signoff`` uses, but beside the build to save
time: the partition's run (``-j 6``) during the top's flow, the top's run
(``-j 10``) once its GDS was written, and ``make -k own-checks`` beside the
top's run.

The partition's run gave ``SIGNOFF OPEN efe_partition``, 22 checks passed,
open: mutants, ir, slack, clocks, electrical, goals, every figure as in
record 15 (``runs/signoff.csv`` kept its rows unchanged).

The top's run ended ``SIGNOFF FAIL efe_top``: 19 checks passed; failed:
equiv, rtl, crossings, drc; open: ir, slack, clocks, electrical, levels,
goals. Three of the four failures were bookkeeping: equiv, rtl and drc now
pass every item of their own, and each failed only on its pending row, under
which nothing failed any more. The fourth is crossings: with setup no longer
timed from ``scan_in`` in ``func`` and ``bist``, sign-off takes ``scan_in``
as an asynchronous input into partition 0's ``scan_in`` pins, which no
``[[crossing]]`` entry named.

.. code-block:: text

   FAIL  crossings    4 of 6 items passed, 142 s
           fail unlisted/func: 4 crossings with no [[crossing]] entry: scan_in[3] (asynchronous) to gen_partition[0].u_partition.scan_in[3] (clk)
   FAIL  equiv        6 of 7 items passed, 231 s
           fail pending/*: nothing fails under the pending row efe_top:equiv: remove the row
   FAIL  rtl          6 of 7 items passed, 1463 s
           fail pending/*: nothing fails under the pending row efe_top:rtl: remove the row
   FAIL  drc          3 of 4 items passed, 8384 s
           fail pending/*: nothing fails under the pending row efe_top:drc: remove the row

The three rows are removed, and ``signoff/efe_top.toml`` lists ``scan_in``
in ``func`` and ``bist`` as a static input, with the reason that the
constraints give. ``signoff run signoff/efe_top.toml --only crossings,equiv``
then gave ``SIGNOFF PARTIAL``, both checks passed (crossings 7 of 7 items, with ``static/scan_in`` printed as listed and not verified; equiv 6 of 6). That is a run of two checks, not a sign-off; rtl and drc
were not run again.

.. list-table:: Top sign-off, record 15 against record 16
   :header-rows: 1

   * - Check
     - Record 15
     - Record 16
   * - drc
     - fail: 73,263 V6.S.1-2-3 markers in 800 windows
     - no marker outside the 20 rules that stock blocks break too, in 800 windows
   * - equiv, rtl
     - open: partition 0's scan_in pins differ; two registers undecided
     - pass, but for the pending rows
   * - structure
     - open (passed alone after the ``[[allow]]`` entries)
     - pass
   * - slack
     - setup -70.0 ps, output setup -100.3 ps at ``scan_out[3]``; hold -62.6 ps (func, SS), -67.1 ps (shift, SS), output hold -128.2 ps at ``axil_clk_out``
     - setup -90.2 ps at SS (35 endpoints, partitions 0 and 3 into the collector); hold -11.1 ps at FF (one partition input), in shift -59.1 ps at SS (65 endpoints, the AXI4-Lite inputs); every output meets
   * - electrical
     - 325 slew pins at SS, worst 3.62 ns; 18 ports with no buffer
     - 225 slew pins at SS, worst 428.7 ps; every port buffered
   * - clocks
     - clock slew 61.2 ps at TT at 4 pins
     - clock slew 68.1 ps at TT at 7 pins
   * - ir
     - 3.62% VDD, 5.17% VSS
     - 3.62% VDD, 5.17% VSS
   * - levels, goals
     - open
     - open (the partition's run is OPEN; frame rate 866.1 cycles)

Signal wire rose from 434,616 um (record 15) to 523,555 um. The cause was
not traced; the chain tails and the scan inputs' wires to partition 0 are
new, but were not measured apart.

Own checks
----------

``make -k own-checks``: 5 passed, 2 failed. The top's scan shift passed on
its first build.

.. list-table::
   :header-rows: 1

   * - Check
     - Record 15
     - Record 16
   * - ``scan-shift``
     - pass; top chains of 18,633 to 18,639 flops
     - pass; top chains of 18,633 flops (three) and 18,639, each through six partition chains of 2,884 flops (2,885 on chain 3) and 1,329 of the top's flops
   * - ``four-state``
     - pass
     - pass (the RTL is unchanged)
   * - ``clock-insertion``
     - fail: flat 702 ps at SS, skew 275, 283, 306 ps; top alone 470 ps, 42 ps
     - fail: flat 743 ps at SS, skew 297, 308, 332 ps; top alone 503 ps, 57 ps; the partition alone 338 ps, 108 ps as before
   * - ``flat-timing``
     - fail: setup -63 ps at SS; hold -95 ps at FF in func and bist, -20 ps at SS and -1 ps at FF in shift
     - fail: setup -89 ps at SS (36 endpoints); hold -80 ps at FF in func and bist (76 endpoints, worst at ``scan_out[2]``), -7 ps at FF in shift
   * - ``slvt-share``
     - pass, 9.5%
     - pass, 9.6% of 506,456 cells (top 8.0%)
   * - ``utilization``
     - pass, 40.7%
     - pass, 40.7% (the partition is unchanged)
   * - ``idle-power``
     - pass, 3.4%
     - pass, 3.4% (15.5 of 457.7 mW, estimate from RTL activity)

The bad-input demonstrations of the own checks were not run again for this
record; record 15 ran all seven.

Open, with causes read from the reports
---------------------------------------

- Setup into the collector: the worst paths cross about 600 um of channel
  from the western partitions, behind a partition arc of about 485 ps
  (``bist_fail`` and ``rpt_data``). Buffered on M2 to M4 at the 250 um wire
  limit, each 125 um repeater stage costs about 100 ps.
- Hold in ``shift`` at the AXI4-Lite inputs: they count from the scan clock's
  mean arrival over the top's registers (505 ps at SS), while their registers
  sit behind the AXI4-Lite gate and a second gate at 593 ps, and no stage
  repairs hold against the ``shift`` constraints.
- Slew: the global route stage repairs timing but not slew. Most of the
  misses are on the loads of nine placement repair buffers with 36 to 69
  pins each, and six are on the tie cell's pins across the column.
- Clock slew: seven collector registers at 68 ps, on long leaf nets.
- Flat clock insertion and skew: the top now puts every partition's clock
  pin at about 220 ps and the collector's registers at 474 ps at SS, aimed at
  the pins plus the view's 254 ps, while the partition's own tree puts its
  registers 230 to 338 ps behind the pin (mean 313 ps). The
  implementation chapter had given 338 ps, the latest pin, as the mean.
- IR drop at the top is unchanged at 3.6% and 5.2%: the grid is the same but
  for the cut pitch of its M2 to M7 stacks.
