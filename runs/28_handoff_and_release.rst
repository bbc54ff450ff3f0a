Hand-off: own checks on the final netlists, the top's sign-off and release 1.0
==============================================================================

The project's own checks, the hand-off views and the top's sign-off ran on
the finished partition of record 27 and the finished top of record 26. The
partition's netlist is ``build/efe_partition/final.v`` (md5 e82799b6) and
the top's ``build/efe_top/final.v`` (md5 96340657). The top was routed on
record 25's partition views. Its GDS was streamed again with record 27's
partition GDS (``scripts/stream_gds.sh``, the ``top-final`` rule's last
command), since the top's GDS holds the partition's layout. Each check ran by
its make target, on three cores beside the sign-off runs.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Target
     - Result
     - Figure
   * - ``bist-netlist``
     - pass
     - March C- with all four backgrounds together and each alone at 1.0 GHz on the top's netlist with every partition's netlist finds no fault; a stuck-at-0 in ``u_rf_sign`` of partition 2 sets ``BIST_FAIL`` bit 22 alone
   * - ``scan-shift``
     - pass
     - partition chains of 2,983 (inverting) and 2,984 flops, top chains of 19,444 to 19,451 flops, each shifts a pattern out after exactly its length
   * - ``four-state``
     - pass
     - RTL and both final netlists, both divider values: no unknown control output after 407 and 408 cycles, every ``axil_clk_out`` period 2.0 ns
   * - ``idle-power``
     - pass
     - idle 17.9 mW over peak 393.5 mW of standard cells at TT, 4.5% against 15% (gate-level activity of ``test=idle`` and ``test=peak``, every register output from the SAIF, sign-off's TT parasitics; the SRAMs' read data from their behavioural models)
   * - ``slvt-share``
     - pass
     - 6.8% of 520,722 cells (partition 6.6%, top 10.5%) against 32%
   * - ``utilization``
     - pass
     - partition 41.1% of the core, cells, taps and macros; top 73.9%, nearly all of it the partitions
   * - ``flat-timing``
     - fail
     - setup -51.9 ps at SS in func and bist (13 endpoints, -190.3 ps in all); hold -71.3 ps at FF (162 endpoints) and -48.4 ps at SS (111 endpoints) in every mode
   * - ``clock-insertion``
     - fail
     - flat over both levels 729 ps of insertion at SS against 600 ps, skew 367, 315 and 291 ps at SS, TT and FF against 100 ps, all between the top's own registers (latest ``u_axil_slave.rvalid_q`` behind the AXI4-Lite gate, earliest ``u_command.cfg_wr[2]``); the partition alone 309 ps at SS with 59 ps of skew, its SRAM clocks 0 to 45 ps ahead of their launching registers' mean
   * - ``ir-drop``
     - fail
     - at 1.25 x the peak window's power: VDD 2.91% and VSS 3.37% over both levels against 3%; partition 0.64% and 0.67% (share 1.25%), top 2.27% and 2.70% (share 1.75%), worst at the pins of ``gen_partition[1]`` and ``[4]``; chip 644.7 mW at 1.0 x peak; SRAMs at their Liberty power plus the specification's 4 and 2 mW, so an estimate
   * - ``views``
     - pass
     - 26 views of both levels in ``build/handoff`` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without physical cells, SPEF by corner, SDC by mode)

``make views`` first stopped in the top's Liberty view, whose measured
insertion read a ``clk`` arrival from every register: the top's AXI4-Lite
and scan registers have none. The view now counts only the sinks that have
one. The partition's views were written again by the same script and their
clock files did not change.

The flat timing agrees with the top's own sign-off (record 26: setup
-53.2 ps, hold -59.5 ps at FF), and its hold misses sit at the same
partition outputs into the collector. At SS the flat hold (-48.4 ps) is
23 ps worse than the top's own run (-25.0 ps), which reads the partition's
outputs from its timing view. The difference was not traced.

The first ``clock-insertion`` run stopped in its flat part, since
``flat-timing`` was started beside it and both write their sessions to
``build/checks/flat``. The flat sessions were also stopped twice when
free memory fell under 4 GB, to keep the sign-off runs beside them alive. Both checks were run again one after
the other.

The bad-input demonstrations of the own checks ran again on these
databases (``make -k own-checks-fail``). Each check failed on its bad input,
as it must: scan shift on a chain one flop short, four-state on a register
without reset, clock insertion on forty buffers in front of one register's
clock pin, SLVT share and utilization on the placed partition with every cell
in SLVT and crowded, idle power with the peak window given as idle (100.0%),
IR drop with a tenth of the partition's source points (VSS 2.30% against
0.67%), and BIST with another partition's bit expected. The flat-timing
demonstration (two nanoseconds of setup uncertainty) was stopped by the
memory guard in that run and was run again alone and caught the miss (setup -2,022 ps at SS in func). All
nine demonstrations pass.

Top sign-off
------------

``signoff run signoff/efe_top.toml -j 12 --record`` ran on the top of record
26 with the partition of record 27 in the build, its first full run with DRC
since record 16. A first attempt with ``--release --record`` together stopped
at once (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``).

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        41 of 54 items passed
           fail setup/func/SS: -0.053191 ns (at least 0), m_axis_tready to _30869_/ENA; 11 of 12711 endpoints miss
           fail hold/func/FF: -0.061128 ns (at least 0), gen_partition[4].u_partition/rpt_data[58] to u_collector.data_q[314]$_DFF_P_/D; 155 of 12715 endpoints miss
           fail hold/shift/SS: -0.098764 ns (at least 0), s_axil_wdata[28] to u_axil_slave.write_data[28]$_DFFE_PP_/D; 117 of 12715 endpoints miss
   FAIL  macros       6 of 7 items passed
           fail lef/efe_partition: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   OPEN  clocks       12 of 21 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.818 % (at most 1.4), 12.7 mV at gen_partition[1].u_partition (449.991, 400.552)
           fail drop/VSS: 2.1586 % (at most 1.4), 15.1 mV at gen_partition[4].u_partition (450.033, 100.12)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
           fail efe_partition: build/signoff/efe_partition/report.json says OPEN
   OPEN  goals        2 of 3 items passed
   SIGNOFF FAIL efe_top (not signed off): 22 passed; failed: macros, ir; open: slack, clocks, electrical, levels, goals

The run took 70 minutes on 12 cores beside the own checks, most of them in
the 900 DRC windows. DRC found no marker on the band top with record 27's
partition merged into its GDS. Its figures are in ``runs/signoff.csv``.

Two checks failed that record 26's run without DRC had passed or not seen.
The drop now counts every partition copy at the power of the partition's own
run (record 27), which record 26's build did not have, so the top's grid
carries 6 x 106.5 mW more than the 5.85 mW of its own cells that record 26
judged (0.58% and 0.60%). And the partition's abstract in the top's database
is record 25's: its obstructions on M1 to M6 and on the threshold-voltage
layers start at x = 0.277 um, where record 27's start at 0.385 um. The
older abstract covers the newer one, so the top's wiring stays clear of the
partition, but the check compares the two exactly. A top rebuilt from its
floorplan on record 27's views would carry the new abstract. Both items now
have pending rows, written after the run.

Slack, slew and the AXI4-Lite clock are as in record 26 within 2 ps, on
record 27's partition views (hold at FF -61.1 ps against -59.5 ps).

Release 1.0
-----------

``signoff run signoff/efe_partition.toml -j 4 --release`` ran on the
partition after the recorded run, and compares its figures with the record:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        2 of 3 items passed
           fail bench_frame_cycles: 788.47 (at most 768)
   PASS  record       24 of 24 items passed
   SIGNOFF FAIL efe_partition (not signed off): 28 passed; failed: goals

Every figure matched the record of the run before it, and the frame-rate
goal, open under the normal bars, fails under the release bars. The run took
72 minutes on 4 cores.

The top's release run was not made. The release bars compare with the
record, so it must follow the recorded run, and the recorded run of the top
ended 70 minutes after it started; a second one did not fit this run's time.
Under the release bars every open item fails, so the top's release verdict
would be FAIL on slack, clocks, electrical, levels and goals besides the two
failures above. That is reasoning from the bars, not a run.

The tag ``v1.0`` marks the commit that holds this record. The design is not
signed off at release 1.0.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 1253749 with an empty ``HOME`` passed
all 11 steps (``ci: 11 passed, 0 failed, of 11 steps``) in 57 minutes, at
a lowered priority beside the top's sign-off run and the own checks. The
later commits change records, documents, the pending list and pictures only.
On an idle machine the same steps took 12.2 minutes on a clean clone of
commit e398b4f, before this record.

Not run
-------

- ``make signoff`` from an empty build folder, in one piece. The partition
  was rebuilt from its global route (record 27) and the top from its
  floorplan (record 26), on record 25's partition views, through the same
  make targets; the checks above ran on those databases.
- The top was not built again on record 27's views, so its abstract and its
  timing views are record 25's (the ``macros`` failure above).
- The top's release run (see above).
