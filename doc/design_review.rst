Design review
=============

The plan was reviewed before design work by reviewers with no part in it,
working concrete cases through it. A second reading of the plan against the
requirements added cases S1 to S6. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs (``test=...``), model checks by the
command that runs them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Rnew added after the shifter lands in the wrong lane order: with shifts 17 and 3 for one column in consecutive layers, lane 0 gets unit 0's message for a bit that unit 50 checked, and no frame decodes.
     - high
     - P = Q + Rnew is formed before the shifter in the previous layer's lane order, and Rold is subtracted after it.
     - ``model/run.py check`` (noisy frames decode to the all-zero codeword with a table whose shifts differ between every pair of layers); every bench run compares each report with the model.
   * - R2
     - With one frame of buffering a frame takes max(768, decode time); frames alternating 4 and 8 iterations take 896 cycles a frame.
     - high
     - Two slots per bank, a queue of up to four frames, noise writes in idle bank cycles, 6-cycle read-to-write latency (720 cycles for six iterations); throughput measured where the model's mean is about six iterations.
     - ``test=workload`` (``FIGURE frame_cycles``); the queue simulation in ``model/run.py check``.
   * - R3
     - One shifter gives the parities of one layer only, so failed frames report a wrong syndrome weight.
     - medium
     - Three one-bit rotators and the shifter feed 256 parity accumulators; each pass gives the full syndrome of one posterior vector.
     - Report comparison with the model in ``test=workload``, ``test=peak`` and ``test=waterfall``-based runs.
   * - R4
     - ``rpt_valid`` and ``rpt_ready`` registered on both sides form a four-cycle loop in which a lone report is counted four times.
     - high
     - One credit: ``rpt_valid`` is a one-cycle pulse with held data, ``rpt_ready`` a one-cycle credit return.
     - ``FRAMES`` and histogram totals against the reports made, in every bench run.
   * - R5
     - A log sorted by each partition's own frame count fills with frames waiting on a lagging partition and deadlocks.
     - high
     - Frame number from the collector's cycle count with the partition index; release once older than every frame in flight; quota of two entries per partition.
     - ``test=backpressure``.
   * - R6
     - ``axil_phase`` as a core register with the 1.0 ns AXI4-Lite output delay has about -130 ps of slack.
     - high
     - ``s_axil_phase`` is an ``axil_clk`` register timed with the AXI4-Lite budget.
     - Top-level ``signoff`` timing; ``test=regs`` checks its toggling after reset.
   * - R7
     - The AXI4-Lite divider held by the core reset stops ``axil_clk``; not reset, it stays unknown.
     - high
     - The divider is cleared by the synchronized core reset and the gate passes every core pulse during that reset; the core reset also resets the slave.
     - Four-state reset simulation; ``test=core_reset`` and ``test=axil_reset``.
   * - R8
     - A registered ``scan_en`` at the boundary becomes a scan flop and corrupts the shift.
     - high
     - Test pins cross the boundary unregistered.
     - Scan shift simulation through every chain; ``signoff`` timing in ``shift``.
   * - R9
     - A 700 um trunk with minimum-width wire and LVT buffers plus the partition tree exceeds the 600 ps insertion cap.
     - high
     - Trunk budget 280 ps with SLVT buffers and double width and spacing; partition budget 270 ps with one architectural gate on any path.
     - The insertion-delay and skew script on flat timing.
   * - R10
     - With the partition fed at all its M6 pins, the drop along M6 between the top's M7 crossings is counted at neither level.
     - high
     - The partition's drop is analysed with sources at the M7 crossing positions.
     - Partition ``signoff`` ir with those sources; top ``signoff`` ir with the bumps.
   * - R11
     - At 12 iterations the noise stalls for half of every frame, so the peak window understates the drop.
     - medium
     - The peak window starts when every decoder is busy and ends before any noise source stalls.
     - ``test=peak`` (``FIGURE peak_start_ns``, ``FIGURE peak_end_ns``); ``signoff`` power and ir on that window.
   * - R12
     - The SRAMs' 50 ps hold time needs several hold buffers on each of 1,872 macro inputs, which the first synthesis does not count.
     - medium
     - SRAM clock pins clocked about 50 ps early from their own branch; hold cells counted before ``NUM_PARTITIONS`` is set.
     - Partition clock-tree and hold-repair run, hold cells recorded in runs/.
   * - S1
     - A 48-bit frame number wraps after 78 hours, inside a 1e-15 run; entries from before the wrap are never released and the log deadlocks.
     - high
     - The cycle counter, the stamp queues, the log and the record carry 60 bits (36 years at 1.0 GHz), cleared by reset and by ``CTRL.START``.
     - Frame-order check in every bench run. The wrap itself is out of reach of simulation and no preload register was added, so no run shows it.
   * - S2
     - ``s_axil_phase`` with 1.0 ns of output delay in a 2.0 ns period reaches the bridge one core cycle early or late depending on corner and route, so the bridge cannot tell the AXI4-Lite edge.
     - high
     - ``axil_clk_out`` forwards the AXI4-Lite clock to the bridge's port registers; the port budgets count from it.
     - Top-level ``signoff`` timing with the forwarded clock; the bench's AXI4-Lite master runs on ``axil_clk_out``.
   * - S3
     - After a pause, frames made at the old signal-to-noise ratio (up to 40) are decoded and counted in the next point.
     - high
     - ``CTRL.START`` restarts every partition (frames, slots, generators, working copies of the settings) and clears the collector; reports on their way are discarded.
     - ``test=start``.
   * - S4
     - A broadcast seed write gives all eight noise sources the same seeds, so every frame is counted eight times.
     - high
     - Each partition has its own ``cfg_wr`` and its own seed registers in the map.
     - Bench check that the partitions' reports differ; the case files give each partition its own seeds.
   * - S5
     - The zero-error bin wraps after 1.8 hours, and the frame total is lost.
     - medium
     - Bins saturate; a 64-bit ``FRAMES`` counts every report with a coherent readout.
     - ``test=regs`` (coherent reads while counting). Saturation is out of reach of simulation.
   * - S6
     - The two-word noise write buffer overflows while a bank is busy for 48 cycles in a row (one pass writing it, the next reading it).
     - high
     - Three words behind the packing register.
     - The schedule check in ``model/run.py check`` at every word phase; ``test=peak``, whose frames keep every queue full.
   * - S7
     - At the point where the model's mean is six iterations, a quarter of the frames run to the limit. With the stop pass the decoder needs 762 cycles a frame on average against the noise source's 768, the queue fills and the noise source waits for a slot: about 800 cycles a frame, 4% short of the goal.
     - high
     - None yet. A read-to-write latency of 4 cycles (28-cycle passes) gives 781 in the model, and the wait for the last column's check-node result bounds a pass near 26 cycles (771). Listed as open with its figure.
     - ``test=workload`` (``FIGURE frame_cycles``); the schedule check in ``model/run.py check``.
