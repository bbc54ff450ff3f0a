Interface
=========

This chapter gives what is seen at the ports and registers of both levels.
It is written to be verified from. Timing budgets are in the constraints
chapter of the plan, and the arithmetic behind each report field is in
:doc:`specification`.

Top-level ports
---------------

All functional ports are synchronous to ``clk`` or to ``axil_clk``, which is
``clk`` divided by two inside the chip. There are no asynchronous inputs other
than ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``axil_clk``
     - AXI4-Lite reset, active low, synchronous
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``axil_clk``
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axil_clk``
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axil_clk``
     - write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``
     - in, out, in
     - 1, 1, 16
     - ``axil_clk``
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axil_clk``
     - read data channel
   * - ``s_axil_phase``
     - out
     - 1
     - ``axil_clk``
     - toggles on every ``axil_clk`` rising edge, held at 0 in a core reset while the slave takes no new access
   * - ``axil_clk_out``
     - out
     - 1
     -
     - ``axil_clk`` forwarded for the bridge's port registers
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``
     - out
     - 64, 1, 1
     - ``clk``
     - error records, two beats each
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - back-pressure
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - in
     - 1
     - static
     - mode pins, see the mode table
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz, used when ``test_mode`` is 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``scan_clk``
     - four scan chains
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - every partition's memory BIST has finished
   * - ``bist_fail``
     - out
     - 8
     - ``clk``
     - one bit per partition, set when any of its macros failed; bits of absent partitions are 0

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

Clocks
------

``axil_clk`` is made at the top from the core clock by a divide-by-two
register and a clock gate. The divider toggles at every core edge and opens
the gate for every second core pulse, so every rising edge of ``axil_clk`` is
a rising edge of ``clk`` and the clock is high for one core pulse in two.
``axil_clk_out`` is the same clock at the south edge.

The divider has no reset and no load. It toggles at every core edge from the
first edge after power-up, and neither reset holds it nor opens the gate. So
``axil_clk`` and ``axil_clk_out`` have exactly one pulse in every two core
cycles, a period of 2.0 ns, in every state: before the first reset, while
either reset is asserted, at both of its edges and after it. The divider
powers up at 0 or 1. That decides which core edge of each pair carries the
``axil_clk`` edge, and it stays so until the power is removed or a scan shift
changes it. Apart from that position among the ``clk`` edges, nothing at the
ports depends on the value.

A four-state simulation must give the divider (``u_clock_gen.axil_divider``)
a value, 0 or 1, before the first rising edge of ``clk``, as the silicon
does at power-up. Left unknown it stays unknown for ever, and so do
``axil_clk``, ``axil_clk_out`` and every register on ``axil_clk``, because no
reset reaches it. Either value is a legal start, and the ports then behave
the same, counted from the release of the core reset. No other register needs
a start value.

In scan shift ``test_mode`` opens the gate, so ``axil_clk`` and
``axil_clk_out`` follow ``scan_clk``. A shift can leave the divider at either
value, and it goes on toggling from there.

Partition ports
---------------

Every functional port is registered inside the partition and again at the top,
so each crossing of the boundary costs one cycle in each direction. The test
pins are not registered.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock (``scan_clk`` at the top in scan shift)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``cfg_wr``
     - in
     - 1
     - configuration write strobe, one per partition at the top
   * - ``cfg_addr``
     - in
     - 6
     - configuration register address
   * - ``cfg_wdata``
     - in
     - 32
     - configuration write data
   * - ``ctl_run``
     - in
     - 1
     - 1 to run, 0 to pause
   * - ``rpt_start``
     - out
     - 1
     - one-cycle pulse when the decoder starts a frame
   * - ``rpt_valid``
     - out
     - 1
     - one-cycle pulse, the report is on ``rpt_data``
   * - ``rpt_data``
     - out
     - 64
     - report, held from ``rpt_valid`` until the credit returns
   * - ``rpt_ready``
     - in
     - 1
     - one-cycle credit return, the report was taken
   * - ``bist_mode``
     - in
     - 1
     - the BIST engine owns the macros
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, start the engine
   * - ``bist_done``
     - out
     - 1
     - the engine has finished, held until the next start
   * - ``bist_fail``
     - out
     - 8
     - one bit per macro, valid while ``bist_done`` is 1
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains

Report credit
~~~~~~~~~~~~~

The report port carries one credit. The partition raises ``rpt_valid`` for
one cycle and holds ``rpt_data`` until ``rpt_ready`` has been seen. It sends
no further report before that. The collector returns ``rpt_ready`` for exactly
one cycle for each report that it takes, and never without a report
outstanding. A partition may start the next frame (``rpt_start``) while its
report waits, but it holds a finished frame's result and starts no further
frame until the credit is back. So at most two frames of a partition are in
flight, counted from ``rpt_start`` to the credit return.

Partition configuration registers
---------------------------------

Writes only. The values used by the noise source and the decoder are working
copies that are loaded when a restart command or a reset acts, so a write
while running takes effect at the next restart. ``NOISE_SEED`` and the
background mask are read at the restart and at the BIST start respectively.

.. list-table::
   :header-rows: 1
   :widths: 10 24 10 12 44

   * - ``cfg_addr``
     - Register
     - Bits
     - Reset
     - Function
   * - 0 to 2
     - ``NOISE_SEED_A0`` to ``A2``
     - 31:0
     - 0
     - components 1 to 3 of uniform generator A
   * - 3 to 5
     - ``NOISE_SEED_B0`` to ``B2``
     - 31:0
     - 0
     - components 1 to 3 of uniform generator B
   * - 8
     - ``LLR_OFFSET``
     - 15:0
     - 0
     - offset of the channel LLR, unsigned, 8 fraction bits
   * - 9
     - ``LLR_GAIN``
     - 15:0
     - 0
     - gain of the channel LLR, unsigned, 8 fraction bits
   * - 10
     - ``ITER_LIMIT``
     - 3:0
     - 12
     - iteration limit, 0 taken as 1 and above 12 as 12
   * - 11
     - ``BIST_BACKGROUNDS``
     - 3:0
     - 0xF
     - backgrounds run by the BIST engine (bit 0 solid 0, 1 solid 1, 2 checkerboard 0101, 3 checkerboard 1010)
   * - 15
     - ``COMMAND``
     - 0
     -
     - write 1 to restart

Other addresses are ignored.

Restart
~~~~~~~

A restart acts whether or not ``ctl_run`` is 1, in the cycle after the write
reaches the partition's register. It discards every frame that is filling,
queued or decoding, and a report that waits for its credit (``rpt_valid`` is
not raised for it again). It empties the noise pipeline, the packing register
and the write buffer, frees all six slots, loads the generators from
``NOISE_SEED``, and loads the working copies of ``LLR_OFFSET``, ``LLR_GAIN``
and ``ITER_LIMIT``. The credit is taken as returned. The first frame after a
restart is made of the generators' first samples, so the sequence of frames,
and of reports, depends only on the seeds and the working copies. A partition
reset does the same with the reset values.

Report word
-----------

One report per decoded frame, on ``rpt_data`` and as the second beat of a
stream record.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``residual_errors``
     - ones among the final hard decisions (0 to 1,536), the bit errors left after decoding
   * - 21:11
     - ``channel_errors``
     - ones among the hard decisions of the channel LLRs (0 to 1,536)
   * - 30:22
     - ``syndrome_weight``
     - unsatisfied checks of the final hard decisions (0 to 256)
   * - 36:31
     - ``updates``
     - layer updates applied before the final hard decisions (0 to 48); iterations are this divided by four, rounded up
   * - 37
     - ``converged``
     - the final syndrome is zero
   * - 49:38
     - ``slot_wait``
     - cycles in which the noise source's generators held because no frame slot was free, modulo 4,096, as the count stood in the cycle in which the noise source made this frame's first sample pair
   * - 60:50
     - ``port_wait``
     - cycles in which they held for any other reason while running (the write buffer full while the bank ports are busy), modulo 2,048, taken in the same cycle
   * - 63:61
     - ``queued``
     - frames complete and waiting for the decoder in the cycle in which the decoder started this frame, this frame not counted (0 to 7, saturating)

A frame has failed when ``residual_errors`` is not zero. A converged frame
with residual errors is an undetected error.

Both wait counts are the partition's own. They are cleared by the partition
reset and by a restart, and they do not count cycles in which ``ctl_run`` is
0, since the generators then pause rather than stall. The generators make one
sample pair in every running cycle in which they do not hold, 768 pairs a
frame, so noise frame k of a partition starts at
start(k0) + 768 (k - k0) + W(k) - W(k0), where W is the unwrapped sum of the
two counts at a frame's first sample. Two reports therefore give the frame
rate at the noise source.

Stream records
--------------

Each failed frame leaves on the AXI4-Stream as one record of two 64-bit beats.
Records leave in increasing order of frame number, with none lost or repeated.
The stream follows the AXI4-Stream rules: once ``m_axis_tvalid`` is 1, it and
``m_axis_tdata`` and ``m_axis_tlast`` hold until ``m_axis_tready`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 58

   * - Beat
     - Bits
     - Field
     - Meaning
   * - 0
     - 59:0
     - ``frame_cycle``
     - value of the collector's 60-bit cycle counter when the frame's ``rpt_start`` arrived
   * - 0
     - 62:60
     - ``partition``
     - partition index
   * - 0
     - 63
     -
     - zero
   * - 1
     - 63:0
     - report
     - the report word; ``m_axis_tlast`` is 1 on this beat

Frames are numbered by ``frame_cycle``, with ``partition`` as the lower-order
part, so the frame number is ``{frame_cycle, partition}`` (a different bit
order from beat 0). The cycle counter is 60 bits wide and is cleared by the core reset and by
``CTRL.START``, so it does not wrap in any run (36 years at 1.0 GHz).

Collector
---------

The collector takes at most one report per cycle from the partitions' report
registers, round robin. Each taken report adds one to ``FRAMES``, to the
residual-error histogram bin ``min(residual_errors, 23)`` and to the
syndrome-weight histogram bin ``min(syndrome_weight, 23)``. A failed report
also enters the error log. The log holds 16 entries, sorted by frame number,
and at most two entries of each partition; a failed report of a partition
that already has two entries waits in its report register, with its credit
held back, until one of them has left. The oldest entry leaves for the stream
once its frame number is smaller than that of every frame still in flight
(started and not yet taken).

Histogram bins are 36 bits and saturate at 2^36 - 1. ``FRAMES`` is 64 bits
and counts every taken report, so the host derives the error-free count from
it and not from bin 0.

For each partition p the collector also keeps ``REPORTS[p]``, the reports
taken from it (32 bits, wrapping), and ``NOISE[p]``, bits 63:38 of the last
report taken from it. Both change on the same edge when a report is taken.
``REPORTS`` is cleared by the core reset and by ``CTRL.START``. ``NOISE`` is
cleared by the core reset alone and keeps the last taken report's bits across
a start.

AXI4-Lite slave
---------------

The slave is on ``axil_clk``. It takes one write (address and data, in either
order or together) and one read at a time, and answers every access with a
response. ``RRESP`` is always OKAY. ``BRESP`` is OKAY, except SLVERR for a
write whose ``WSTRB`` is not ``4'b1111``, which changes no register. Reads of
unmapped addresses and of write-only registers return zero; writes to
unmapped addresses and read-only registers are ignored. Bits 1:0 of both
addresses are ignored.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 22 8 10 10 36

   * - Address
     - Register
     - Access
     - Bits
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 31:0
     - 0x45464531
     - identification
   * - 0x0004
     - ``CONFIG``
     - RO
     - 3:0
     - 6
     - number of partitions, the parameter ``NUM_PARTITIONS``
   * - 0x0008
     - ``CTRL``
     - RW
     - 0
     - 0
     - ``RUN``: 1 to run, 0 to pause every partition
   * -
     - 
     - W
     - 1
     -
     - ``START``: write 1 to restart every partition and clear the collector; reads 0
   * - 0x000C
     - ``STATUS``
     - RO
     - 0, 20:16
     - 0
     - ``RUN`` as written; ``LOG_COUNT``, entries in the error log
   * - 0x0010
     - ``LLR_OFFSET``
     - RW
     - 15:0
     - 0
     - sent to every partition
   * - 0x0014
     - ``LLR_GAIN``
     - RW
     - 15:0
     - 0
     - sent to every partition
   * - 0x0018
     - ``ITER_LIMIT``
     - RW
     - 3:0
     - 12
     - sent to every partition
   * - 0x0020
     - ``BIST_CTRL``
     - W
     - 0
     -
     - ``START``: write 1 to start every partition's BIST engine; reads 0
   * -
     -
     - RW
     - 11:8
     - 0xF
     - ``BACKGROUNDS``, sent to every partition
   * - 0x0024
     - ``BIST_STATUS``
     - RO
     - 0, 15:8
     - 0
     - ``DONE``; bit 8 + p set when partition p failed
   * - 0x0028
     - ``BIST_FAIL_LO``
     - RO
     - 31:0
     - 0
     - bits 8p + m: macro m of partition p, for p 0 to 3
   * - 0x002C
     - ``BIST_FAIL_HI``
     - RO
     - 31:0
     - 0
     - the same for p 4 to 7
   * - 0x0040, 0x0044
     - ``FRAMES_LO``, ``FRAMES_HI``
     - RO
     - 31:0
     - 0
     - reports taken, 64 bits
   * - 0x0100 + 0x20 p + 4 k
     - ``SEED[p][k]``
     - WO
     - 31:0
     -
     - partition p's ``NOISE_SEED`` register k (k 0 to 5)
   * - 0x0200 + 8 b, + 4
     - ``HIST_ERR[b]`` LO, HI
     - RO
     - 31:0, 3:0
     - 0
     - residual-error histogram bin b (0 to 23)
   * - 0x0300 + 8 b, + 4
     - ``HIST_SYN[b]`` LO, HI
     - RO
     - 31:0, 3:0
     - 0
     - syndrome-weight histogram bin b (0 to 23)
   * - 0x0500 + 8 p
     - ``REPORTS[p]``
     - RO
     - 31:0
     - 0
     - reports taken from partition p (0 to ``NUM_PARTITIONS`` - 1), LO word of the pair
   * - 0x0504 + 8 p
     - ``NOISE[p]``
     - RO
     - 31:6
     - 0
     - bits 63:38 of the last report taken from partition p, HI word of the pair, so the pair holds them at their report bit positions (``slot_wait`` in 17:6, ``port_wait`` in 28:18, ``queued`` in 31:29)

Registers and bits that the map leaves out read as zero. The AXI4-Lite
registers are in the ``axil_clk`` domain. Writes to ``LLR_OFFSET``,
``LLR_GAIN``, ``ITER_LIMIT``, ``BIST_CTRL.BACKGROUNDS`` and ``SEED`` are
forwarded as configuration writes, the first three and the mask to all
partitions and a seed to its own partition only.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read and a write of one register accepted on the same ``axil_clk`` edge
     - The read returns the value from before the write.
   * - Write address and write data on different edges
     - The write acts when the second arrives; the response follows.
   * - A histogram bin, ``FRAMES`` or ``REPORTS[p]`` counted on the edge at which its LO word is read
     - The read returns the value from before that count, and ``NOISE[p]`` from before that report.
   * - Reading a 36-bit or 64-bit counter, or a ``REPORTS`` and ``NOISE`` pair
     - A LO read also copies the upper word of the same sample into one holding register that all pairs share; a HI read returns the holding register. Read LO then HI of one pair, with no other LO read between.
   * - A count into a saturated bin
     - The bin stays at 2^36 - 1; ``FRAMES`` still counts.
   * - Configuration writes during a run
     - Held in the partition's configuration registers and used from the next ``CTRL.START``.
   * - Two or more partitions reporting in one cycle
     - One report is taken each cycle, round robin; the order is free, since histograms and ``FRAMES`` commute and the log sorts by frame number.
   * - ``rpt_start`` of two partitions in one cycle
     - Both get the same ``frame_cycle``; the partition index orders them.
   * - ``CTRL.START`` with reports on their way
     - The collector is cleared 4 ``clk`` cycles after the edge at which the ``CTRL`` write is accepted, so a read accepted after the write's response shows the cleared collector. Reports and frame starts that reach the collector within 8 cycles after the start are discarded and get no credit; the restarted partitions expect none. A record whose first beat is on the stream by the fourth ``clk`` edge after the edge at which the write is accepted completes; every other log entry is dropped.
   * - ``CTRL.RUN`` written 0 during a frame
     - Noise and decoding stop within a few cycles and resume exactly where they stopped; reports already made still reach the collector and the stream keeps flowing.
   * - ``BIST_CTRL.START``
     - ``bist_done`` and ``BIST_STATUS.DONE`` fall 9 ``clk`` cycles after the edge at which the write is accepted. Until then they show the previous run, including a run that ends in those cycles. A read accepted 8 or more cycles after that edge shows the new run.
   * - ``BIST_CTRL.START`` while a BIST run is under way
     - The engines start again from the beginning.
   * - ``BIST_CTRL.START`` with ``BACKGROUNDS`` at 0
     - No test runs. ``bist_done`` rises 16 ``clk`` cycles after the edge at which the write is accepted, with no failure.
   * - ``BIST_CTRL.START`` with ``bist_mode`` at 0
     - Ignored; the engines start only in memory BIST mode.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the whole chip but the AXI4-Lite slave's handshake: every register takes its reset value, every partition restarts with its reset values and the collector is cleared. From the third ``axil_clk`` edge after ``rst_n`` falls (the fourth if the synchronizer's first register resolves late) until the edge at which ``s_axil_phase`` first rises, the slave takes no new access, and ``s_axil_phase`` is 0. It still takes the missing half of a write whose address or data it has taken, and it answers every access that it has taken, with ``BVALID`` and ``RVALID`` held until their ready. A read returns its register as it stood just before the edge at which ``RVALID`` rises. A write acts at the edge at which ``BVALID`` rises, unless the core reset holds the registers at that edge (from the first ``axil_clk`` edge after ``rst_n`` falls to the edge at which the core leaves reset, both included), and then the register keeps its reset value. While ``rst_n`` is low, and until its synchronized copy is released, ``m_axis_tvalid`` is 0. ``rst_n`` is also the AXI4-Stream interface's reset, which the host's DMA must share. A record under way when it falls is cut.
   * - ``s_axil_aresetn``
     - Resets the AXI4-Lite slave's handshake state alone, and must be asserted at power-up and after a scan shift: an access under way gets no response (a write already accepted still changes its register), ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are 0, and the counter holding register is cleared. The register values (``CTRL``, ``LLR_*``, ``ITER_LIMIT``, ``BIST_CTRL``), the partitions, the collector and the stream are untouched, so a run goes on.
   * - partition ``rst_n``
     - Driven from the core reset with equal latency to every partition; acts as a restart with the reset values.

The AXI4-Lite clock divider keeps dividing through both resets, and the
slave's synchronous reset acts on divided edges. ``rst_n`` is synchronized on
``axil_clk`` by two registers. Their output falls as soon as ``rst_n`` falls
and rises just after the second ``axil_clk`` edge at which ``rst_n`` is seen
high (the third if the first register resolves late). The slave's registers
therefore sample the reset on at least two ``axil_clk`` edges, however short
the pulse on ``rst_n``, and the release falls on an ``axil_clk`` edge. The
core takes its copy one core cycle after the release, so the core and the
slave's registers leave reset on the same ``axil_clk`` edge. The slave's
ports take the reset from the synchronizer's second register through two more
registers, so that what they refuse changes only on ``axil_clk`` edges, where
the bridge samples it, and the first register feeds the second alone. That
copy falls at the second ``axil_clk`` edge after ``rst_n`` falls and rises
two edges after the core leaves reset, and ``s_axil_phase`` first rises at
the next edge.

After either reset ends, the first access is accepted on the first
``axil_clk`` edge at which its valid is seen. After ``rst_n`` that is the
edge at which ``s_axil_phase`` first rises.
