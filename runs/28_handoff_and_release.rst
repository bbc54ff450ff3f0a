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
