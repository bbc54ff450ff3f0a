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
     - The divider has no reset and keeps dividing through both resets (see V4). The core reset is synchronized on ``axil_clk``, lasts at least two of its edges, and also resets the slave's registers; the slave's handshake runs on through it, and the slave refuses new accesses from a stated ``axil_clk`` edge (interface chapter, "Resets").
     - Four-state reset simulation, which gives the divider a power-up value; ``test=core_reset`` and ``test=axil_reset``.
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
     - Frame-order check in every bench run; ``make unit-benches`` (``efe_order_tb``), which orders frame numbers across 2^48 and next to the 60-bit limit in the log's compare and order units.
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
     - ``test=regs`` (coherent reads while counting); ``make unit-benches`` (``efe_count_tb``), which preloads a bin and ``FRAMES`` next to saturation and reads them low then high.
   * - S6
     - The two-word noise write buffer overflows while a bank is busy for 48 cycles in a row (one pass writing it, the next reading it).
     - high
     - Three words behind the packing register.
     - The schedule check in ``model/run.py check`` at every word phase; ``test=peak``, whose frames keep every queue full.
   * - S7
     - At the point where the model's mean is six iterations, a quarter of the frames run to the limit. With the stop pass the decoder needs 762 cycles a frame on average against the noise source's 768, the queue fills and the noise source waits for a slot: about 800 cycles a frame, 4% short of the goal.
     - high
     - The schedule was redesigned (28-cycle passes, the last column forwarded, V1 and the table below): 779.5 cycles a frame at the noise source in the model, still 1.5% short. Listed as open with its figure.
     - ``test=workload`` (``FIGURE frame_cycles``); the schedule check in ``model/run.py check``.

Review of the revision
----------------------

After the first full pass the plan was revised (six partitions, the AXI4-Lite
ports timed against the forwarded clock, the schedule redesign, the top's
arrangement for six partitions, the shares of the IR drop, the SRAM clock lead
and the outline goals) and read again by a reviewer with no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A bank used by the decoder is idle 2P - 48 cycles in every 2P for a pass of P cycles, and the noise needs about 2P/16 of them; at P = 24 it could not write a decoder bank at all. A shorter pass without a sized write buffer stalls the noise.
     - high
     - The forwarded column is neither written nor read, so a bank is busy 46 of every 56 cycles in one idle stretch of 10; the three-word buffer is kept and proved at every word phase.
     - ``model/run.py schedule`` (every word phase, holds counted by cause, no port wait outside a slot wait); ``test=workload`` prints the holds by cause.
   * - V2
     - A report-to-report mean over 64 frames moves with the two frames at the window's ends, by up to 17 cycles.
     - high
     - ``frame_cycles`` is measured at the noise source from the report's ``slot_wait`` and ``port_wait`` fields, every frame of the window reported in order; ``mean_iterations`` is taken over the same frames.
     - ``test=workload`` (``FIGURE frame_cycles``, ``FIGURE mean_iterations``); ``model/run.py schedule``.
   * - V3
     - The outline rule sits 2.2 um from a step, so 4% more cell area would round the height up and the top over both die-area goals.
     - medium
     - The outline is fixed at 288 x 188 um; the redesigned decoder adds 2.0% of cell area (about 41.2% utilization against 47%).
     - Sign-off goal ``die_area_um2``; ``make utilization``.
   * - V4
     - While the core reset is asserted the gate passed every core pulse, so ``axil_clk_out`` ran at 1.0 GHz into the bridge.
     - high
     - The divider has no reset and toggles on every core edge in every state; the core reset is synchronized on ``axil_clk``.
     - Bench check that every ``axil_clk_out`` period is two core periods, in every run and across both reset edges; ``test=core_reset``, ``test=axil_reset``; four-state reset simulation.
   * - V5
     - The SRAM clock lead and the registers' own spread gave 108 ps inside the partition, over the 100 ps for both levels.
     - medium
     - The lead and the spread are budgeted together in the partition's 60 ps; the SRAM input hold cells are counted and checked at both corners.
     - ``make clock-insertion`` over both levels; the partition's hold repair with its cell count. Run record 22: every sink within 61.9 ps at SS on the finished partition's slow view, the SRAM clock pins leading the registers' mean by 21.6 ps at the global route, 2,703 hold buffers, hold at FF missed by 8.0 ps at sign-off. Run record 25: every sink within 56.4 ps at SS on the slow view (registers 242.9 to 277.4 ps, SRAM clock pins 221.0 to 277.1 ps), 2,168 hold buffers at the tree stage, 437 at the global route and 309 in the routed ECO (2,914), hold at FF +1.1 ps after the ECO's extraction. ``make clock-insertion`` was not run on either. Run record 27: every sink within 59.0 ps at SS on the slow view (registers 241.5 to 274.9 ps, SRAM clock pins 215.9 to 263.2 ps), 403 hold buffers at the global route and 665 in the routed ECO, hold at FF +2.6 ps at sign-off; ``make clock-insertion`` on its database gives 59 ps of skew at SS over all 11,943 clock pins and the SRAM clocks 0 to 45 ps ahead of their launching registers' mean (record 28).

Review of the schedule redesign
-------------------------------

The redesigned schedule (28-cycle passes, the last column of a pass forwarded
into the next, columns in reverse order in odd passes) was read by a reviewer
who had the requirements and the revised specification only. The review
bench is ``tb/efe_review_tb.sv``, an extra bench of the top whose runs are
named here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - At a mean of six iterations with the stated spread the redesigned schedule still gives about 779 cycles a frame at the noise source. Runs of frames at the limit fill the four waiting slots.
     - high
     - Two more designs were judged in the model: waiting frames packed at 6 bits (seven waiting slots, 770.3), two forwarded columns (27-cycle pass, 774.0) and both (768.6). None reaches 768, so the miss stays listed with its best figure.
     - ``model/run.py schedule --design NAME``; ``test=workload`` (``FIGURE frame_cycles``).
   * - W2
     - A result or frame start set on a gated edge just before a pause could be seen by the ungated report side on every cycle of the pause, giving repeated reports or stamps.
     - medium
     - The ungated side takes a pulse only in a cycle in which the decoder's clock ticked.
     - ``test=pause`` sweeps a 20-cycle pause across a frame's end and start. The frame-start cycle itself cannot be reached from the ports (writes land on AXI4-Lite edges and decoder times are even), so that guard has no test.
   * - W3
     - A restart or core reset in mid-frame leaves a stamp in the collector's queue and a report in the report register.
     - medium
     - A restart clears the partition's frames and the collector's stamps; reports on their way are discarded.
     - ``test=restart`` (restart at two points of a frame and in the gap with the log full and the stream held, core reset in mid-frame; stamps equal to a reference run's from frame 0).
   * - W4
     - BIST started in mid-frame, then a resume without ``CTRL.START``: the specification gives the host's duty but no outcome. Reports made after such a resume reach the collector with contents that match no frame.
     - medium
     - The specification now gives the outcome: reports still follow the frame and stream rules, and their contents are undefined until ``CTRL.START``.
     - ``test=bist`` of the review bench checks the stream rules and frame order after such a resume, and the case file from frame 0 after ``CTRL.START``.
   * - W5
     - ``ITER_LIMIT`` above 12 is not defined, and a frame at 15 would hold the decoder for 1,710 cycles.
     - low
     - The decoder limits the count to 12.
     - ``test=limit`` (13 and 15; no report above 48 updates).
   * - W6
     - The cycle numbering of a pass, the stage at which the forwarded word joins, and the first cycle of the next frame are not stated as absolute cycles.
     - low
     - The specification's pass timing table gives every event as a cycle of the pass, the forwarded column at cycle 28, and the next frame's start two or four cycles after a frame's last cycle.
     - ``model/run.py schedule`` (every bank use checked cycle by cycle).
   * - W7
     - The specification said that a pass writes 24 words, while the forwarded word is never written.
     - low
     - The passes section now says that a pass takes 24 words and produces 24, the last of them forwarded.
     - ``model/run.py check``.
   * - W8
     - The 6-cycle read-to-write latency is not broken into stages, and the 28-cycle pass has no slack (7 cycles would give 786 cycles a frame).
     - low
     - The specification now lists the six register stages from read to write. No stage can go, and the pass has no spare cycle, which is stated.
     - No test of its own. The stage list was read against the RTL, and the model's schedule (``model/run.py schedule``) assumes the same 6 cycles.
