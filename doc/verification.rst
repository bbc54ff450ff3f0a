Verification
============

One self-checking testbench, ``efe_tb``, drives ``efe_top`` with its default
parameters at 1.0 GHz and judges it only at its ports. It is built by
Verilator (``--binary --timing``) from ``tb/efe_tb_pkg.sv`` and
``tb/efe_tb.sv``, with the macro models in ``tb/models/``. A run is chosen by
a plusarg (``+test=workload`` and so on) and ends with ``BENCH PASS`` as its
last line only when every check of the run has passed, or with
``BENCH FAIL`` and the first reason. Every run has a watchdog. The twelve runs
are listed in ``designs/efe_top.json`` and are the same for the partition,
which is tested where it stands, as ``dut.gen_partition[0].u_partition`` and
its copies.

The bench reads ``CONFIG`` after every power-on and takes that number of
partitions (six with the default ``NUM_PARTITIONS``) for every per-partition
loop, expectation and check. A value outside 1 to 8 ends the run.

Expected results
----------------

The reference model writes one pair of case files for each scenario into
``tests/cases/`` (``python3 model/run.py cases``). ``NAME.cfg.hex`` holds 52
words: the 48 seed registers (partition p, register k at line 6p + k),
``LLR_OFFSET``, ``LLR_GAIN``, ``ITER_LIMIT`` and the number N of frames of
each partition. ``NAME.reports.hex`` holds 8N report words, partition p's
k-th report after a restart at line pN + k. The files carry eight partitions,
and the bench uses the first ``CONFIG`` of them. It writes the
configuration over AXI4-Lite, starts the run with ``CTRL.START`` and
compares what leaves the chip with these reports.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Eb/N0
     - ``ITER_LIMIT``
     - N
     - Failed reports, six partitions
     - Used by
   * - ``workload``
     - 3.32 dB
     - 12
     - 64
     - 85 of 384
     - workload, idle, start
   * - ``peak``
     - 2.0 dB
     - 12
     - 12
     - 72 of 72
     - peak
   * - ``waterfall``
     - 3.12 dB
     - 12
     - 18
     - 49 of 108
     - regs, core_reset, axil_reset, backpressure
   * - ``floor``
     - 9.0 dB
     - 12
     - 24
     - 0 of 144
     - floor
   * - ``limit2``
     - 3.12 dB
     - 2
     - 40
     - 236 of 240
     - start
   * - ``noisiest``
     - -14.26 dB
     - 1
     - 12
     - 72 of 72
     - floor
   * - ``tail``
     - 2.0 dB
     - 1
     - 6
     - 36 of 36
     - floor
   * - ``unbiased``
     - none (``LLR_OFFSET`` 0, ``LLR_GAIN`` 0xD01)
     - 1
     - 4
     - 24 of 24
     - floor

A run never goes past what its scenario can check. It ends at
768 (N - 1) - 200 cycles of running after the ``CTRL.START``, since a
partition cannot have made more than N frames by then. The workload needs 64
frames for a steady-state throughput window, the waterfall 18 for every
partition to reach its log quota, the peak run 12 to reach the noise
stall, and limit2 40 so that the records show each partition's syndrome
weight over many frames. ``noisiest`` has a noise sigma of 4, where the
rounding of the channel LLR leaves the largest share of them negative (about
31%). Frames there keep 438 to 541 residual errors, and 4 of the 60 that the
run records carry 512 or more, so bit 9 of ``residual_errors`` is seen set.
No Eb/N0 gives an ``LLR_OFFSET`` of 0 with a useful gain, so ``unbiased``
names its registers instead of a channel. With no offset the sign of a
channel LLR is that of the noise alone, and 713 to 773 of a frame's 1,536
hard decisions are ones (713 to 781 after the pass). About half the columns
of 64 hold 32 or more ones (at least 8 of the 24 in the channel LLRs of every
frame of the first six partitions), where bit 5 of the decoder's column count
is set.

``tail`` plants one sample by seed in frame 0 of partitions 0 to 4. The
output of a taus88 generator after n steps is linear over GF(2) in its loaded
state, so ``scenarios.plant()`` solves for seed registers that give a chosen
(u0, u1) at a chosen sample pair, with bit 4 of each component set as the load
sets it. Two of the samples have u0 below 2^8 (0x3f and 0x81), where the
logarithm normalizes by its last byte group, with u1 at the negative channel
LLR nearest the sign change. The other two have F * |cos a| within one step of
F of that sign change, with bit 14 of the square root's interpolation product
set. The fifth, in partition 4, has a root whose low four bits are 14 or 15
and whose table base has bit 1 clear, and X0 rounds to an LLR of 0, so a root
larger by 2 gives -1. A small error in the radius therefore changes the sign
of one channel LLR and with it ``channel_errors``, and every frame of the
scenario fails, so every report leaves as a record.

The bench takes the decoder's schedule from the specification. A frame that
stops after ``updates`` layer updates takes 28 (updates + 1) + 2 cycles of
decoder time, and the next queued frame starts 2 cycles after it, or 4 when
the frame did not converge, once the report register is free. In every
scenario the failed frames are exactly those whose final syndrome is not
zero, so the two readings of "failed" (``residual_errors`` not zero,
``converged`` 0) agree for every expected report.

What every run checks
---------------------

Partition count
~~~~~~~~~~~~~~~

A record whose ``partition`` field is not below ``CONFIG`` is an error. In
the workload, peak, floor, noisiest and limit2 scenarios every partition below
``CONFIG`` must have reports taken in the solution of the statistics search
below, so ``CONFIG`` must equal the number of partitions that report. Outside
reset, the ``bist_fail`` bits of absent partitions must be 0 on every edge,
and after each BIST run so must their ``BIST_STATUS`` bits and
``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` bytes.

Stream records
~~~~~~~~~~~~~~

Each record is matched with the next failed report of its partition, in that
partition's order. A record must equal the report word in bits 37:0, and the
reports that it skips must all have ``residual_errors`` zero, so a failed
frame without a record shows up as a mismatch at the next record. Records
must leave in strictly increasing frame number, ordered by ``frame_cycle``
and then by partition, so none is repeated or out of order. A frame's
``frame_cycle`` may not be earlier than 768 (k + 1) - 32 for frame k, when
its noise cannot yet be complete, nor later than the present. A record
after a core reset, or before the first ``CTRL.START``, is an error. Two
records of one partition, frames j and k, must start at least the sum of
the decoder time plus the start gap (2 or 4) over frames j to k - 1 apart,
since the decoder takes its frames in order.

The stream monitor checks the AXI4-Stream rules on every edge: once
``m_axis_tvalid`` is 1, it, ``m_axis_tdata`` and ``m_axis_tlast`` hold until
``m_axis_tready`` is 1. Beat 0 has ``tlast`` 0 and bit 63 clear, and beat 1
has ``tlast`` 1.

Noise-source fields
~~~~~~~~~~~~~~~~~~~

Bits 63:38 of a report (``slot_wait``, ``port_wait`` and ``queued``) are not
in the model's reports. The bench takes them from each record and from
``NOISE[p]``, read as the HI word after ``REPORTS[p]``, which gives them for
report ``REPORTS[p]`` - 1. Both sources must agree for one frame. Frame 0 of
a run must show ``queued`` 0 and at most two hold cycles, so a count that a
restart failed to clear is seen. The design counts one, the generators'
first cycle after the restart, as a wait for a slot.

Where frame m + 1 was complete when the decoder started frame m (``queued``
of frame m at least 1), m + 1 starts exactly the decoder time and start gap
of m after m. In ``test=workload`` two records j and k of a partition must
then lie exactly that sum apart whenever every frame from j to k - 1 was
queued that way. This is the only check that sees the decoder time of
converged frames, whose reports never leave as records.

Statistics
~~~~~~~~~~

At the end of each run (and at other points named below) the bench writes
``CTRL.RUN`` 0, lets the stream drain for 600 cycles, and reads ``STATUS``,
``FRAMES`` and all 48 histogram bins, each counter as LO then HI. It reads
``FRAMES`` again to see that nothing moved while paused. Both histograms must
add up to ``FRAMES``. The bench then searches for the number of reports
taken from each partition, n(p), such that the first n(p) expected reports
of every partition give ``FRAMES`` and every bin of both histograms exactly,
and such that the failed ones among them that have not left as records add
up to ``LOG_COUNT``, at most two for each partition. ``REPORTS[p]`` is read
with the statistics. It must lie within the bounds below, the counts must add
up to ``FRAMES``, and the search then takes n(p) = ``REPORTS[p]``. Each n(p)
is bounded by the schedule of the specification:

- no higher than the frames that partition could have finished, with noise
  completing frame m no earlier than 768 (m + 1) cycles after the start and
  the decoder taking its frames in order, each for its decoder time and the
  start gap before the next;
- no lower than the frames whose report is overdue, taking noise complete by
  768 (m + 1) + 200, the decoder time of each frame and the start gap, and
  3000 cycles more for a report to wait on its quota and reach the collector
  (this bound is left out where the stream was held back for long);
- no lower than the last record of the partition.

A count of a report that was never made, a report counted twice or lost, a
wrong bin, or a log entry too many or too few leaves no solution. Where
frames share their bins more than one solution may exist, and the search
takes the first. With ``REPORTS`` the solution is unique. In the workload
run it is 61 56 60 60 60 59 reports.

Where the stream was not held back for long, every failed report that is
overdue by 3,000 cycles more than the lower bound above must also have left
as a record. A log entry leaves once the frames in flight that are older
than it have been taken, which is at most one decoder frame and a short wait
after its own report.

AXI4-Lite and resets
~~~~~~~~~~~~~~~~~~~~

The master is clocked by ``axil_clk_out``. It changes its inputs between
edges and reads the outputs as they stood before each edge. The monitor
checks, on every ``axil_clk`` edge:

- ``BVALID``, ``BRESP``, ``RVALID``, ``RDATA`` and ``RRESP`` hold until the
  ready, through a core reset as at any other time;
- a write response only after both its address and data have been taken, a
  read response only after its address, and ``RRESP`` always OKAY;
- every access taken gets exactly one response, its valid within 64 edges,
  and none is left unanswered at the end of the run;
- ``s_axil_phase`` toggles at every edge once the core reset has ended, and
  first rises no earlier than the fifth edge at which ``rst_n`` is seen high,
  three edges after the core leaves reset;
- from the third edge after ``rst_n`` falls until the edge at which
  ``s_axil_phase`` first rises, no transfer is accepted except the missing
  half of a write whose other half was taken;
- the ready and response valid outputs do not change between edges, which
  the bench sees by sampling them at both falling edges of ``clk`` in each
  ``axil_clk`` cycle;
- no transfer is accepted, and the ready and response valid outputs are 0,
  while the slave is in ``s_axil_aresetn``.

The monitor keeps its count of accesses taken and answered through a core
reset. Only ``s_axil_aresetn`` clears it, since that reset drops any access
under way.

A separate monitor checks every period of ``axil_clk_out`` against two core
periods in every run, from its first edge after power-up and through both
edges of both resets. On the RTL of 0bdfa39, whose gate passed every core
pulse during the core reset, it fails in every run at power-on (21 periods
of 1.0 ns).

``s_axil_aresetn`` is synchronous, so the bench allows the one
``axil_clk`` edge at which it is first sampled. The slave's ports see
``rst_n`` through the synchronizer's second register and two more registers,
so they refuse new accesses from the third ``axil_clk`` edge after it falls,
and the bench lets them take accesses at the first two. The bench changes
``rst_n`` between edges, so the synchronizer never resolves late in
simulation and the refusal never starts at the fourth edge. The monitor reads
``s_axil_phase`` from the fourth edge after ``rst_n`` falls, the first that
shows the value left by the third, and takes its first 1 from there as the
first rise. ``m_axis_tvalid`` must be 0 while ``rst_n`` is low, and the bench
allows the first two ``clk`` edges after ``rst_n`` falls for it to drop.
Outside reset, ``m_axis_tvalid`` must be 0 until ``s_axil_phase`` starts
toggling.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 14

   * - Run
     - What it checks beyond the above
     - Findings
   * - ``test=workload``
     - Workload scenario for 48,184 cycles while ``REPORTS`` and ``NOISE`` of
       every partition and ``FRAMES`` are polled as LO and HI pairs. Prints
       ``FIGURE frame_cycles`` and ``FIGURE mean_iterations``, measured at the
       noise source as set out below, with the window's wait cycles by cause
       and its queue at both ends, and the mean over all partitions from the
       slope of ``FRAMES``. Checks back-to-back starts through queued frames.
     - R1, R2, R3, R4
   * - ``test=peak``
     - Peak scenario (every frame at 12 iterations). Prints
       ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` for the power
       window, as set out below, and checks that every decoder starts a
       frame that is already queued exactly 4 cycles after the end given by
       the previous frame's updates (every frame fails). The run is paused
       while every noise source is stalled with a word waiting at its
       output, 6,750 cycles after the latest frame 0 started, and restarted
       there. Frame 0 of every partition must then leave its record again.
     - R3, R11
   * - ``test=idle``
     - Workload for 5,000 cycles, then ``CTRL.RUN`` 0 with ``FRAMES`` polled
       for 4,000 cycles (``FIGURE idle_start_ns``, ``idle_end_ns``): no
       report counted, no stream beat, ``STATUS`` shows the log. Then
       ``RUN`` 1 again; the records go on from where they stopped.
     - R4
   * - ``test=regs``
     - Reset value of every register (``CONFIG`` as read at power-on, also
       with address bit 1 set and after a write); zero from 15 unmapped addresses and
       from ``SEED``; address bits 1:0 ignored; widths of the RW registers;
       writes to read-only registers ignored; SLVERR and no change for
       ``WSTRB`` 0x0, 0x1, 0x3, 0x7, 0xE and 0x8; data 4 edges after the
       address and the address 5 edges after the data; ``REPORTS`` and
       ``NOISE`` at 0 and unchanged by writes; ``BREADY`` and
       ``RREADY`` late; a read and a write of one register presented on one
       edge (accepted together, the read gives the old value) for
       ``LLR_OFFSET``, ``ITER_LIMIT`` and ``BIST_CTRL``; a HI read with no LO
       read before it. Then the waterfall scenario, with ``ITER_LIMIT``
       written 15 (taken as 12, so the reports are the scenario's), while
       ``FRAMES`` and the bins are read as LO and HI pairs: HI is 0 and no LO
       goes back.
     - R6
   * - ``test=core_reset``
     - First four pulses of ``rst_n``, of 4, 9, 12 and 7 cycles, with no
       scenario, each falling a quarter period after the falling edge of
       ``clk`` that follows an ``axil_clk`` edge, with ``s_axil_aresetn``
       high after power-on and a bridge that keeps every access it has
       started. A read of ``ID`` has its ``RVALID`` held over the reset with
       ``RREADY`` low, and ``RVALID`` and ``RDATA`` must hold until ``RREADY``
       rises after it. A write of ``LLR_GAIN`` has its ``BVALID`` held the
       same way and gets one OKAY response, and ``LLR_GAIN`` then reads 0. A
       write and a read offered after the second edge after ``rst_n`` falls
       must each be taken exactly at the edge at which ``s_axil_phase`` first
       rises. A write address of ``LLR_GAIN`` taken before the reset gets its
       data (0x0000BEEF) five edges after ``rst_n`` rises, and must be
       answered and act. ``LLR_OFFSET`` written next must read back
       0x00001234 and ``LLR_GAIN`` 0x0000BEEF, and two more writes and reads
       show that the slave is not one data word behind. A write address of
       ``LLR_OFFSET`` taken before the last pulse gets its data in the reset,
       which must be taken before ``s_axil_phase`` first rises. The register
       must then hold the data if ``BVALID`` rose outside the edges at which
       the core reset holds the registers, and its reset value otherwise.

       Then waterfall with the stream held until a record waits on it, and
       ``rst_n`` for 44 cycles while reads are being issued. The bridge keeps
       every access through the reset and takes the late responses. The read
       left waiting in the reset and a write of ``LLR_OFFSET`` offered 30
       cycles into it must both be taken at the edge at which
       ``s_axil_phase`` first rises, and the write acts. Every other register
       is then at its reset value (``REPORTS`` of every partition included),
       the collector is empty and no record comes. The scenario is written
       and started again and runs from frame 0.
     - R6, R7
   * - ``test=axil_reset``
     - Waterfall; ``s_axil_aresetn`` for 5 edges while a read waits for its
       data and a write address is offered (the read is dropped, nothing is
       taken). A read and a write presented in the first cycle after the
       reset must be taken at the next edge. ``CTRL``, ``LLR_OFFSET``,
       ``LLR_GAIN`` and ``ITER_LIMIT`` keep their values, ``FRAMES`` does not
       go back, records go on, and the statistics at the end still explain
       the whole run.
     - R7
   * - ``test=backpressure``
     - Waterfall with ``m_axis_tready`` low from the start for nine tenths
       of the run. ``LOG_COUNT`` never exceeds 16, nor two entries a
       partition (12 with six partitions). The run is paused and the
       statistics must be explained with at most two failed reports of each
       partition in the log (one more for the record held at the stream's
       head); every partition must be at its quota. Then bursts of 1
       to 40 cycles of ``tready`` high and low.
     - R4, R5
   * - ``test=start``
     - Workload: the offsets of frame 0's reports from the ``CTRL.START`` are
       measured, and four restarts are issued 12, 6 and 0 cycles before the
       first of them and 6 cycles before report ``CONFIG`` / 2 + 1 (the
       fourth with six partitions), each followed by
       ``FRAMES`` and ``LOG_COUNT`` 0 after 300 cycles; the run after the
       last of them is paused and its statistics explained, so a credit
       returned for a discarded report would show. A ``CTRL.START`` with
       ``RUN`` 0 clears every bin; ``RUN`` 1 then starts from frame 0. The
       limit2 configuration is written while running (records still follow
       the old one, ``ITER_LIMIT`` reads 2), and the next ``CTRL.START``
       makes it act. The limit2 scenario then runs to its end (29,752
       cycles). Almost every frame fails there, so the records carry nearly
       every report of every partition.
     - R4, R5
   * - ``test=floor``
     - Floor scenario for up to 15,000 cycles: almost every frame stops in
       its first pass or two, so every partition reports every 768 cycles.
       ``ITER_LIMIT`` is written 0, which is taken as 1 and changes no report,
       since no frame of the scenario needs more than four updates. Then the
       noisiest scenario for 8,248 cycles: every frame fails and leaves its
       record, and at least one record must carry 512 or more residual
       errors. Then the tail scenario for up to 4,000 cycles, in which frame 0
       of every partition must leave its record, and the unbiased scenario
       for 2,104 cycles, in which frames 0 and 1 of every partition must.
     - R2
   * - ``test=bist``
     - ``bist_mode`` 1. BIST with all four backgrounds and with each alone:
       ``bist_done`` falls at the start and rises at the end,
       ``BIST_STATUS.DONE``, no failure, ``BIST_STATUS`` bits 15:8 equal
       ``bist_fail`` and the OR of each partition's ``BIST_FAIL`` byte,
       ``BIST_CTRL`` reads back the backgrounds with ``START`` 0, bits of
       absent partitions are 0, and one
       background takes under a third of the time of four. A second start in
       the middle of a BIST run starts it again.
     -
   * - ``test=bist`` with ``sram_fault=sa1``
     - Bit 200 of word 37 of bank 1 east in partition 5 stuck at 1: every
       background, alone and together, finds it in that macro only
       (``BIST_FAIL`` bit 43, ``BIST_STATUS`` bit 13, ``bist_fail`` bit 5).
     -
   * - ``test=bist`` with ``sram_fault=bridge``
     - Bits 10 and 11 of the check-node store bridged as a wired AND in every
       partition: only the two checkerboards find it, in that macro only, and
       every present partition's engine and its bit of ``bist_fail`` and
       ``BIST_STATUS`` must report it, and no absent one.
     -

R8 to R10 and R12 are covered by scan, timing and power-grid runs outside the
bench.

Schedule review bench
~~~~~~~~~~~~~~~~~~~~~

A second bench of the same top, ``efe_review_tb`` (``tb/efe_review_tb.sv``,
with ``tb/efe_tb_pkg.sv``), works through pauses, restarts and BIST at the
decoder's frame boundaries. It is listed as an extra bench in both sign-off
configurations and judged the same way. Except in ``test=limit`` it runs
the tail scenario, in which every frame fails, so the stream shows every
frame's stamp. A reference run first records the stamps of frames 0 to 3 of
every partition. Each later run starts with ``CTRL.START``, pauses after
frame 3 has reported and checks that ``REPORTS`` reads 4 for every
partition, that ``FRAMES`` is their sum and ``LOG_COUNT`` is 0, and that the
records are frames 0 to 3 in frame order with the case file's reports.

A write lands only on an ``axil_clk`` edge, so the run cycle at which a pause
or start acts can be chosen in steps of two core cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``test=pause``
     - A pause of 20 cycles written in steps of two from 6 cycles before to
       the cycle at which partition 0's frame 2 was stamped, then from 4
       before to 2 after the cycle at which that frame's last pass ends. Every stamp equals the reference run's or is later by exactly
       the pause. Each sweep must include runs in which the frame was
       delayed and runs in which it was not.
   * - ``test=restart``
     - ``CTRL.START`` 0 and 40 cycles after frame 2's stamp (the decoder
       in mid-frame with the stamp in the collector's queue), and a core
       reset 40 cycles after it. Then ``m_axis_tready`` held low from the
       start, so that the log holds two entries of every partition and each
       partition holds a report for its credit and a finished frame, and
       ``CTRL.START`` in that gap. The stream is released 100 cycles after
       it. At most one record of the run before (the one on the stream) may
       complete, and every stamp of the new run equals the reference run's.
       Again with the stream held until frame 3's stamp in the new run, where
       stamps may only be later.
   * - ``test=bist``
     - ``BIST_CTRL.START`` in mid-frame with ``bist_mode`` 0 changes
       nothing. With ``bist_mode`` 1, BIST in mid-frame while running and
       while paused passes with every background. After a resume without
       ``CTRL.START``, only the stream's rules are checked, because the
       specification leaves that run undefined. After ``CTRL.START`` the
       stamps and reports equal the reference run's.
   * - ``test=limit``
     - The peak scenario (``ITER_LIMIT`` 12) written with ``ITER_LIMIT`` 13,
       then 15. At a pause after 9,000 cycles every record matches the case
       file with at most 48 updates, and ``FRAMES``, ``LOG_COUNT`` and both
       histograms equal the sums over the reports that ``REPORTS`` counts.

Peak power window
~~~~~~~~~~~~~~~~~

The bench cannot see a decoder or a noise source, so it places the window by
the schedule of the specification and by the records. In the peak scenario
every frame fails, so frame k of partition p leaves a record whose
``frame_cycle`` is the cycle at which its decoder started it. Every decoder
is busy from the latest start of a frame 0 onwards. A noise source stalls
only when it completes a frame while four frames wait for its decoder, and
frame j completes no earlier than 768 j - 64 cycles after that partition's
frame 0 started. The bench counts, for each j, the frames that the decoder
has certainly started by then and takes the first j at which four would
wait. A frame has started by its record's ``frame_cycle``, or, without a
record, by the next record's less the decoder time and start gaps of the
frames between; a frame after the last record counts as not started. The
window runs from the latest frame-0 start plus 16 cycles (the start's
latency to the collector's counter) to 32 cycles before the earliest such
stall, converted to time from the ``CTRL.START``. For a decoder at 12
iterations the first stall cannot come before about 5,300 cycles after
frame 0 starts. The window is refused if it is shorter than
2,000 cycles.

Throughput figure
~~~~~~~~~~~~~~~~~

The frame rate is measured where it is set, at the noise source. Noise frame
k of a partition starts at start(k0) + 768 (k - k0) + W(k) - W(k0), where W is
the sum of ``slot_wait`` and ``port_wait`` of frame k, unwrapped
(:doc:`interface`, Report word). For each partition

    frame_cycles(p) = 768 + (W(k1) - W(k0)) / (k1 - k0)

over noise frames k0 to k1 - 1. k0 is frame 8, by when a queue of four frames
can have filled. k1 is the last frame up to which the bench has seen the
fields of every frame, so every frame of the window has been reported, in
order, and is counted in ``REPORTS``. The counts are unwrapped from frame to
frame, modulo 4,096 and 2,048. That holds because a slot frees whenever the
decoder ends a frame, at most 1,374 cycles apart, and the stream is never
held in this run. A partition whose window holds fewer than 32 frames is not
measured, and the run fails if none is.

``FIGURE frame_cycles`` is the largest of the partitions' figures, and
``FIGURE mean_iterations`` the mean of ``updates`` / 4 over the same frames
k0 to k1 - 1 of that partition, from the expected reports.
``FIGURE slot_wait_cycles`` and ``FIGURE port_wait_cycles`` are its wait
cycles over the window by cause, and ``FIGURE queue_start`` and
``FIGURE queue_end`` the ``queued`` field of frames k0 and k1. The run also
prints every partition's figure and window, and, for comparison, the older
mean from report to report over each partition's records from frame 6 on.

The poll reads ``REPORTS`` of each partition in turn, and ``NOISE`` when the
count has moved, with ``FRAMES`` once a round. A round takes about 50 cycles,
against at least 86 cycles between two reports of one partition, and the run
prints how many reports it did not see.

Measured results
----------------

With the case files as the reference model writes them now, and ``efe_top``
at its default ``NUM_PARTITIONS`` of 6 (``CONFIG`` reads 6 in every run):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run
     - Result
     - Numbers
   * - ``test=workload``
     - pass
     - ``FIGURE frame_cycles 788.47`` (partition 4, noise frames 8 to 58), ``FIGURE mean_iterations 6.196``, 1,018 slot and 26 port wait cycles, ``queued`` 0 at both ends; the other partitions 768.00 to 780.94; every report seen (a poll round of 50 cycles); 18 record pairs checked for back-to-back starts; mean over all partitions from ``FRAMES`` 785.8
   * - ``test=peak``
     - pass
     - ``FIGURE peak_start_ns 1080.500``, ``FIGURE peak_end_ns 6345.500`` (frame 0 starts at cycle 797 of the collector's count, the first stall is possible at 6109); 18 starts of queued frames, each exactly 30 (48 + 1) + 4 cycles after the one before; after the restart in the stall every partition's frame 0 leaves its record again
   * - ``test=idle``
     - pass
     - ``FIGURE idle_start_ns 6488.000``, ``FIGURE idle_end_ns 10496.000``
   * - ``test=regs``
     - pass
     - the read and the write presented together were taken on the same edge
   * - ``test=core_reset``
     - pass
     - ``s_axil_phase`` first rose 6, 8, 10 and 7 edges after ``rst_n`` fell in the four pulses; the write completed in the last pulse got ``BVALID`` at an edge at which the core reset held the registers, so ``LLR_OFFSET`` read 0; the reset in the scenario met a record held on the stream
   * - ``test=axil_reset``
     - pass
     -
   * - ``test=backpressure``
     - pass
     - ``LOG_COUNT`` reaches 12 and all six partitions are at their quota; ``FRAMES`` stays at 33 while the stream is held
   * - ``test=start``
     - pass
     - frame 0's reports read 1,176 to 2,292 cycles after the start; 38 limit2 reports a partition, 224 records
   * - ``test=floor``
     - pass
     - 19 reports a partition, none failed; then 10 noisiest reports a partition, all 60 recorded, 4 of them with 512 or more residual errors; then 4 tail and 2 unbiased reports a partition, all recorded
   * - ``test=bist``
     - pass
     - 5,132 cycles for four backgrounds, 1,295 for one
   * - ``test=bist``, stuck-at
     - pass
     - ``BIST_FAIL`` 0x0000080000000000 for every background
   * - ``test=bist``, bridge
     - pass
     - ``BIST_FAIL`` 0 for the solid backgrounds, 0x0000808080808080 for the checkerboards

The twelve runs take about 11 s of simulation in all (Verilator, one thread),
the longest being ``test=workload`` at about 3 s and ``test=start`` at
about 2.5 s.

``frame_cycles`` misses the goal of 768 with the 28-cycle pass. Partition 4's
noise source waited 1,018 cycles for a slot and 26 for a bank port over 50
frames whose mean is 6.196 iterations, so the goal of at least 6.0 iterations
is met at 3.32 dB and the operating point is unchanged. These figures come
from ``signoff run signoff/efe_top.toml -j 3 --only lock,design,bench,coverage``
and the same for the partition, both of which passed.

Unit benches
~~~~~~~~~~~~

``make unit-benches`` builds ``tb/unit/efe_order_tb.sv`` and
``tb/unit/efe_count_tb.sv`` with Verilator and runs them outside the twelve
runs (about 40 s, in CI). The first compares frame numbers at the 48-bit
boundary and below 2^60 in ``efe_col_less`` and ``efe_col_older`` and releases
entries of ``efe_error_log`` with such stamps in frame order while a frame is
in flight. The second counts a histogram bin into saturation, FRAMES over the
32-, 48- and 64-bit boundaries, and reads both, and a ``REPORTS`` and ``NOISE``
pair, as LO then HI over ``efe_axil_slave`` while they move. Neither unit has
a load port, so the bench writes the bin and counter registers directly.
``make unit-benches-fail`` runs both with one expected value made wrong, and
both fail.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Coverage and mutants are measured by ``signoff run`` (checks ``coverage``
and ``mutants``) over all twelve runs, with six partitions.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``efe_top``
     - 98.2%
     - 96.3%
     - 26 of 30
     - 20 of 20
   * - ``efe_partition``
     - 97.5%
     - 95.6%
     - 28 of 30
     - 19 of 20

The lines and branches not reached are the noise source's logarithm for
the smallest values of u0 (scale-table entries from 19 on and the fifth byte
group), which a run of this length cannot draw, the scan side of the clock
mux, the write of a saturated histogram bin and the last arm of the BIST
engine's drain. The top's figures come from ``make signoff-function-top
SIGNOFF_JOBS=2`` (``signoff run signoff/efe_top.toml -j 2 --only
lock,design,bench,coverage,mutants``) on two cores, where the bench took
944 s, coverage 989 s and mutants 2,520 s.

At the top, the noisiest phase of ``test=floor`` catches bit 9 of the taken
report stuck at 0, which no other run does, and ``test=backpressure`` catches
a credit register inverted in partition 5. The fifth planted sample of the
tail scenario catches bit 1 of the square root's table base stuck at 1 in
partition 4 (record 0x0000000210027855 of frame 0, expected
0x000000020e827057), and the unbiased scenario catches bit 5 of the decoder's
column count stuck at 0 in partition 5 (record 0x00000002100d01a0, expected
0x00000002101702e0), both in ``test=floor``. Four survivors remain, and they
count as misses:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - bit 28 of partition 1's ``REPORTS`` held at 0 at the input of its segment adder
     - not observable in a bench run: the bit is 1 only from report 2^28 on, and a partition makes at most 64 reports in a run
   * - ``~a[28]`` stuck at 0 in the stamp compare of the error log's second round (``gen_round_2[0]``)
     - not observable in a bench run: the compare goes wrong only for two fronts whose stamps first differ in bit 28, and a stamp is the cycle count since ``CTRL.START``, which has no load and reaches 2^28 only after 0.27 s of running (about eight hours of simulation)
   * - partition 4's term of bit 58 of the taken report (``port_wait`` bit 8) held at 0
     - not observable in a bench run: the record's noise fields would then differ from ``NOISE[4]`` for a report of partition 4 with a ``port_wait`` of 256 or more, but the largest count in any run is 26 (``test=workload``), about one every two frames, so some 500 frames (380,000 cycles) would be needed
   * - the BIST engine's ``op_even`` not cleared at reset or start (partition 4)
     - equivalent at the ports, as shown below

Without its clear, ``op_even`` takes ``pattern_even`` at an edge where the
engine's reset or ``start`` acts, where it would take 0. At that same edge
``op_read``, ``op_write``, ``op_ram_ce`` and ``op_ram_we`` are cleared, so in
the following cycle every macro sees its test enables at 0, and the stale
value reaches only write data that the macros ignore (the models write only
with ``ce_in`` and ``we_in``, or ``wen_in``). At the next edge ``check_even``
takes it, but ``check_ram`` and ``check_rf`` take 0 at that edge, and no
compare uses ``check_even`` without one of them. From then on ``op_even`` is
loaded from the same sequencer state as in the design, since the
sequencer's own registers keep their clear. The engine's clock is gated off
only while it is idle, and it then holds a value that only the write data
of disabled macros sees. No output can therefore differ. In signoff's own
analysis the change reaches the cut-out macros' pins (its spread check shows
it in frame 21), and the mutant was not set aside, so it stands as a
survivor.

After the 28-cycle pass and the tail scenario the partition's survivors are
bit 0 of the partition's ``stamp_read`` increment at reset, the decoder-bank
hint for the noise's slot choice (it only moves noise writes between idle
banks) and, in control logic, the reset value of the message store's sign
write (overwritten before any read). The tail scenario catches the first byte
group of the logarithm and the low product bit of the square root, which
survived before. The partition's figures come from ``make
signoff-function-partition SIGNOFF_JOBS=2`` on two cores, where the bench
took 760 s, coverage 766 s and mutants 2,018 s.

Faults planted in a copy of the RTL, each alone, and the run that caught them
(the first five rows with the shorter scenarios of the first bench, the
first nine with eight partitions):

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Fault
     - Caught by
   * - a report stays pending after it is taken (taken again and again)
     - ``test=workload``: record differs from the next expected report
   * - residual-error bin limit 22 in place of 23
     - ``test=workload``: no count of reports explains the histograms
   * - no quota in the log
     - ``test=backpressure``: no count of reports explains ``LOG_COUNT`` 14 at the pause
   * - the stream moves on without ``m_axis_tready``
     - ``test=backpressure``: stream beat changed without tready
   * - ``s_axil_phase`` toggling every second edge, ``RRESP`` 1, ``BVALID`` dropped without ``BREADY``, ``ARREADY`` high in ``s_axil_aresetn`` (on a stand-in of the top)
     - ``test=regs`` and ``test=axil_reset``
   * - a failed frame's report one cycle later, so the next queued frame starts 5 cycles after it
     - ``test=peak``: frame 1 started 5 cycles after frame 0 ended, the schedule gives 4
   * - the noise source's output queue kept over a restart
     - ``test=peak``: no record of frame 0 after the restart in the stall
   * - the log's second compare round always taking its first candidate
     - ``test=idle``: failed reports of partitions 2 and 3 long overdue and never streamed; ``test=workload``: records out of order
   * - one lane of the syndrome rotator of layer 1 stuck at 0
     - ``test=start``: syndrome weight of a limit2 record one too low
   * - ``CONFIG`` reading 5 with six partitions present
     - every run with records: a record of partition 5, which ``CONFIG`` leaves out; ``test=floor``: no count of reports explains ``FRAMES``
   * - ``CONFIG`` reading 7 with six partitions present
     - ``test=workload``: no count of reports explains ``FRAMES``, partition 6 has no report taken
   * - bit 7 of ``bist_fail`` (and so ``BIST_STATUS`` bit 15) set with six partitions
     - every run: ``bist_fail`` has a bit of an absent partition set; ``test=bist``: ``BIST_STATUS`` bit 15 without a ``BIST_FAIL`` byte
   * - bit 9 of the report that enters the error log stuck at 0
     - ``test=floor``: partition 4 report 2 of noisiest, record 0x000000021b90a014, expected 0x000000021b90a214 (``test=workload`` and ``test=start`` pass)
   * - the stream held for 3/20 of the back-pressure run in place of 16/20 (a copy of the bench)
     - ``test=backpressure``: 0 of 6 partitions reached their quota
   * - bit 1 of the square root's table base stuck at 1 in partition 4 (signoff's mutated top, mutant 8)
     - ``test=floor``: partition 4 report 0 of tail, record 0x0000000210027855, expected 0x000000020e827057
   * - bit 5 of the decoder's column count stuck at 0 in partition 5 (signoff's mutated top, mutant 27)
     - ``test=floor``: partition 5 report 0 of unbiased, record 0x00000002100d01a0, expected 0x00000002101702e0

Layout-level checks
-------------------

Sign-off's gate-level simulation ran every bench run, BIST included, on the
partition's final netlist and passed (run records 13 and 15). At the top it
ran them on the top's final netlist, with the partitions as their RTL, and
passed all 24 items (run record 15). The project's
own scan shift simulation flushed a pattern through every chain of both
finished levels: four chains of 2,884 to 2,885 flops in the partition, and
four chains of 18,633 to 18,639 flops through the top's own flops and the six
partitions. The four-state simulation in Icarus left no control output
unknown 407 cycles after reset. Both are in record 14.

Open points
-----------

- ``frame_cycles`` is 788.47 against the goal of 768.
- Histogram saturation and the coherence of the holding register above
  2^32 cannot be reached in a simulation of this length. The bench checks
  only that HI reads are 0 and LO reads never go back.
- The bench is two-state; unknown control outputs after reset are left to a
  four-state simulation.
