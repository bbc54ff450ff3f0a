Verification
============

One self-checking testbench, ``efe_tb``, drives ``efe_top`` with its default
eight partitions at 1.0 GHz and judges it only at its ports. It is built by
Verilator (``--binary --timing``) from ``tb/efe_tb_pkg.sv`` and
``tb/efe_tb.sv``, with the macro models in ``tb/models/``. A run is chosen by
a plusarg (``+test=workload`` and so on) and ends with ``BENCH PASS`` as its
last line only when every check of the run has passed, or with
``BENCH FAIL`` and the first reason. Every run has a watchdog. The twelve runs
are listed in ``designs/efe_top.json`` and are the same for the partition,
which is tested where it stands, as ``dut.gen_partition[0].u_partition`` and
its seven copies.

Expected results
----------------

The reference model writes one pair of case files for each scenario into
``tests/cases/`` (``python3 model/run.py cases``). ``NAME.cfg.hex`` holds 52
words: the 48 seed registers (partition p, register k at line 6p + k),
``LLR_OFFSET``, ``LLR_GAIN``, ``ITER_LIMIT`` and the number N of frames of
each partition. ``NAME.reports.hex`` holds 8N report words, partition p's
k-th report after a restart at line pN + k. The bench writes the
configuration over AXI4-Lite, starts the run with ``CTRL.START`` and
compares what leaves the chip with these reports.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Eb/N0
     - ``ITER_LIMIT``
     - N
     - Failed reports
     - Used by
   * - ``workload``
     - 3.32 dB
     - 12
     - 12
     - 25 of 96
     - workload, idle, start
   * - ``peak``
     - 2.0 dB
     - 12
     - 10
     - 80 of 80
     - peak
   * - ``waterfall``
     - 3.12 dB
     - 12
     - 10
     - 39 of 80
     - regs, core_reset, axil_reset, backpressure
   * - ``floor``
     - 9.0 dB
     - 12
     - 24
     - 0 of 192
     - floor
   * - ``limit2``
     - 3.12 dB
     - 2
     - 10
     - 78 of 80
     - start

A run never goes past what its scenario can check. It ends at
768 (N - 1) - 200 cycles of running after the ``CTRL.START``, since a
partition cannot have made more than N frames by then.

What every run checks
---------------------

Stream records
~~~~~~~~~~~~~~

Each record is matched with the next failed report of its partition, in that
partition's order. A record must equal the report word exactly, and the
reports that it skips must all have ``residual_errors`` zero, so a failed
frame without a record shows up as a mismatch at the next record. Records
must leave in strictly increasing frame number, ordered by ``frame_cycle``
and then by partition, so none is repeated or out of order. A frame's
``frame_cycle`` may not be earlier than 768 (k + 1) - 32 for frame k, when
its noise cannot yet be complete, nor later than the present. A record
after a core reset, or before the first ``CTRL.START``, is an error. Two
records of one partition, frames j and k, must start at least the sum of
30 (updates + 1) over frames j to k - 1 apart, since the decoder takes its
frames in order.

The stream monitor checks the AXI4-Stream rules on every edge: once
``m_axis_tvalid`` is 1, it, ``m_axis_tdata`` and ``m_axis_tlast`` hold until
``m_axis_tready`` is 1. Beat 0 has ``tlast`` 0 and bit 63 clear, and beat 1
has ``tlast`` 1.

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
up to ``LOG_COUNT``, at most two for each partition. Each n(p) is bounded by
the schedule of the specification:

- no higher than the frames that partition could have finished, with noise
  completing frame m no earlier than 768 (m + 1) cycles after the start and
  the decoder taking its frames in order, 30 (updates + 1) cycles each;
- no lower than the frames whose report is overdue, taking noise complete by
  768 (m + 1) + 200, 30 (updates + 1) + 2 cycles a frame, and 3000 cycles
  more for a report to wait on its quota and reach the collector (this
  bound is left out where the stream was held back for long);
- no lower than the last record of the partition.

A count of a report that was never made, a report counted twice or lost, a
wrong bin, or a log entry too many or too few leaves no solution. Where
frames share their bins more than one solution may exist, and the search
takes the first. In the workload run it is 7 8 6 7 10 7 10 9 reports, the
counts that the schedule gives for the reports' updates.

AXI4-Lite and resets
~~~~~~~~~~~~~~~~~~~~

The master is clocked by ``axil_clk_out``. It changes its inputs between
edges and reads the outputs as they stood before each edge. The monitor
checks, on every ``axil_clk`` edge:

- ``BVALID``, ``BRESP``, ``RVALID``, ``RDATA`` and ``RRESP`` hold until the
  ready;
- a write response only after both its address and data have been taken, a
  read response only after its address, and ``RRESP`` always OKAY;
- ``s_axil_phase`` toggles at every edge once the core reset has ended, and
  ``axil_clk_out`` has a period of 2 ns then;
- no transfer is accepted while ``rst_n`` is low, or between its rise and the
  first edge at which ``s_axil_phase`` toggles;
- no transfer is accepted, and the ready and response valid outputs are 0,
  while the slave is in ``s_axil_aresetn``.

Both resets are synchronous where they act, so the bench allows the one
``axil_clk`` edge at which a reset is first sampled, and the first two
``clk`` edges after ``rst_n`` falls for ``m_axis_tvalid`` to drop. Outside
reset, ``m_axis_tvalid`` must be 0 until ``s_axil_phase`` starts toggling,
and ``s_axil_phase`` must be 0 from the fourth edge after ``rst_n`` falls.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 14

   * - Run
     - What it checks beyond the above
     - Findings
   * - ``test=workload``
     - Workload scenario for up to 20,000 cycles while ``FRAMES`` is polled
       as LO and HI pairs. Prints ``FIGURE frame_cycles``, the least-squares
       slope of the time at which ``FRAMES`` reaches each value, from 16
       reports on, times eight: the mean cycles between successive reports
       of a partition, averaged over all partitions.
     - R1, R2, R3, R4
   * - ``test=peak``
     - Peak scenario (every frame at 12 iterations). Prints
       ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` for the power
       window, as set out below, and checks that every decoder starts a
       frame that is already queued within two cycles of the end given by
       the previous frame's updates.
     - R3, R11
   * - ``test=idle``
     - Workload for 5,000 cycles, then ``CTRL.RUN`` 0 with ``FRAMES`` polled
       for 4,000 cycles (``FIGURE idle_start_ns``, ``idle_end_ns``): no
       report counted, no stream beat, ``STATUS`` shows the log. Then
       ``RUN`` 1 again; the records go on from where they stopped.
     - R4
   * - ``test=regs``
     - Reset value of every register; zero from 15 unmapped addresses and
       from ``SEED``; address bits 1:0 ignored; widths of the RW registers;
       writes to read-only registers ignored; SLVERR and no change for
       ``WSTRB`` 0x0, 0x1, 0x3, 0x7, 0xE and 0x8; data 4 edges after the
       address and the address 5 edges after the data; ``BREADY`` and
       ``RREADY`` late; a read and a write of one register presented on one
       edge (accepted together, the read gives the old value) for
       ``LLR_OFFSET``, ``ITER_LIMIT`` and ``BIST_CTRL``; a HI read with no LO
       read before it. Then the waterfall scenario, with ``ITER_LIMIT``
       written 15 (taken as 12, so the reports are the scenario's), while
       ``FRAMES`` and the bins are read as LO and HI pairs: HI is 0 and no LO
       goes back.
     - R6
   * - ``test=core_reset``
     - Waterfall with the stream held until a record waits on it, then
       ``rst_n`` for 30 cycles while reads are being issued. A read of
       ``ITER_LIMIT`` and a write are presented in the ``axil_clk`` cycle that
       follows the first toggle of ``s_axil_phase`` and must both be taken at
       the next edge; the read gives 12. Every register is then at its reset
       value, the collector is empty and no record comes. The scenario is
       written and started again and runs from frame 0.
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
       of the run. ``LOG_COUNT`` never exceeds 16. The run is paused and the
       statistics must be explained with at most two failed reports of each
       partition in the log (one more for the record held at the stream's
       head); at least one partition must be at its quota. Then bursts of 1
       to 40 cycles of ``tready`` high and low.
     - R4, R5
   * - ``test=start``
     - Workload: the offsets of frame 0's reports from the ``CTRL.START`` are
       measured, and four restarts are issued 12, 6 and 0 cycles before the
       first of them and 6 cycles before the fifth, each followed by
       ``FRAMES`` and ``LOG_COUNT`` 0 after 300 cycles; the run after the
       last of them is paused and its statistics explained, so a credit
       returned for a discarded report would show. A ``CTRL.START`` with
       ``RUN`` 0 clears every bin; ``RUN`` 1 then starts from frame 0. The
       limit2 configuration is written while running (records still follow
       the old one, ``ITER_LIMIT`` reads 2), and the next ``CTRL.START``
       makes it act.
     - R4, R5
   * - ``test=floor``
     - Floor scenario for up to 15,000 cycles: almost every frame stops in
       its first pass or two, so every partition reports every 768 cycles.
       ``ITER_LIMIT`` is written 0, which is taken as 1 and changes no report,
       since no frame of the scenario needs more than four updates.
     - R2
   * - ``test=bist``
     - ``bist_mode`` 1. BIST with all four backgrounds and with each alone:
       ``bist_done`` falls at the start and rises at the end,
       ``BIST_STATUS.DONE``, no failure, ``BIST_STATUS`` bits 15:8 equal
       ``bist_fail`` and the OR of each partition's ``BIST_FAIL`` byte,
       ``BIST_CTRL`` reads back the backgrounds with ``START`` 0, and one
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
       every partition's engine and its bit of ``bist_fail`` and
       ``BIST_STATUS`` must report it.
     -

R8 to R10 and R12 are covered by scan, timing and power-grid runs outside the
bench.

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
record, by the next record's less the decoder time of the frames between; a
frame after the last record counts as not started. The window runs from the
latest frame-0 start plus 16 cycles (the start's latency to the collector's
counter) to 32 cycles before the earliest such stall, converted to time from
the ``CTRL.START``. For a
decoder at 12 iterations the first stall cannot come before about 5,300
cycles after frame 0 starts. The window is refused if it is shorter than
2,000 cycles.

Measured results
----------------

With the case files as the reference model writes them now:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run
     - Result
     - Numbers
   * - ``test=workload``
     - pass
     - ``FIGURE frame_cycles 865.0``, from 12 frames a partition; reports taken at the end 7 8 6 7 10 7 10 9, as the schedule gives
   * - ``test=peak``
     - fail
     - ``FIGURE peak_start_ns 1146.500``, ``FIGURE peak_end_ns 6411.500`` (frame 0 starts at cycle 797 of the collector's count, the first stall is possible at 6109); every queued frame starts 1,474 cycles after the one before, 4 more than 30 (48 + 1)
   * - ``test=idle``
     - pass
     - ``FIGURE idle_start_ns 6554.000``, ``FIGURE idle_end_ns 10562.000``
   * - ``test=regs``
     - pass
     - the read and the write presented together were taken on the same edge
   * - ``test=core_reset``
     - pass
     - the reset met a record held on the stream
   * - ``test=axil_reset``
     - pass
     -
   * - ``test=backpressure``
     - pass
     - ``LOG_COUNT`` up to 11; at the pause 6 partitions at their quota
   * - ``test=start``
     - pass
     - frame 0's reports read 1,176 to 2,292 cycles after the start
   * - ``test=floor``
     - pass
     - 19 reports a partition, none failed
   * - ``test=bist``
     - pass
     - 5,131 cycles for four backgrounds, 1,294 for one
   * - ``test=bist``, stuck-at
     - pass
     - ``BIST_FAIL`` 0x0000080000000000 for every background
   * - ``test=bist``, bridge
     - pass
     - ``BIST_FAIL`` 0 for the solid backgrounds, 0x8080808080808080 for the checkerboards

The eleven runs that pass take about 9 s of simulation in all (Verilator, one
thread). Without the peak run, the other runs reach 97.4% of the RTL's lines
and 95.1% of its branches, and catch 21 of the 30 mutants of the first draw
over all modules (70%, where 85% is needed) and the control-logic draw. Of
the nine survivors, the report credit of one partition and the choice of a
partner slot need the longer scenarios below, one needs 512 residual errors
or more, and three (a cycle-counter bit above 2^20, the arbiter's order,
which the interface leaves free, and a restart in the one cycle in sixteen
in which a noise word waits) are out of reach of the bench.

With the same scenarios made longer by the model (same seeds and Eb/N0;
workload 30 frames, waterfall and limit2 18):

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Run
     - Result
     - Numbers
   * - ``test=workload``
     - pass
     - ``FIGURE frame_cycles 758.1`` over 20,000 cycles
   * - ``test=backpressure``
     - pass
     - ``LOG_COUNT`` reaches 16 with all eight partitions at their quota, and ``FRAMES`` stays at 39 while the stream is held

``frame_cycles`` is above the goal of 768 with the 12-frame workload. Its
mean decoder time is 750 cycles a frame over all 96 frames, as intended, but
over the 12 frames of one partition it ranges from 568 to 928 cycles, and a
run this short is dominated by the start and by the partitions whose sample
runs long. The reports counted at the end agree with the schedule of the
specification, and the same scenario over 30 frames gives 758.1.

Faults planted in a copy of the RTL, each alone, and the run that caught them:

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
     - ``test=backpressure``: no count of reports explains ``LOG_COUNT`` 14 at the pause (with 18 frames, ``LOG_COUNT`` 18)
   * - the stream moves on without ``m_axis_tready``
     - ``test=backpressure``: stream beat changed without tready
   * - ``s_axil_phase`` toggling every second edge, ``RRESP`` 1, ``BVALID`` dropped without ``BREADY``, ``ARREADY`` high in ``s_axil_aresetn`` (on a stand-in of the top)
     - ``test=regs`` and ``test=axil_reset``

Open points
-----------

- The workload needs N of at least 27 and the waterfall at least 16 for runs
  of the intended length and for the quota to be reached by every partition.
- The decoder starts a queued frame 4 cycles later than the specification's
  schedule, so ``test=peak`` fails.
- Histogram saturation and the coherence of the holding register above
  2^32 cannot be reached in a simulation of this length. The bench checks
  only that HI reads are 0 and LO reads never go back.
- The bench is two-state; unknown control outputs after reset are left to a
  four-state simulation.
