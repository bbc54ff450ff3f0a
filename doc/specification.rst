Specification
=============

Aubagne-EFE is an LDPC error-floor emulator. It measures the frame and bit
error rates of one quasi-cyclic code under a fixed-point layered min-sum
decoder down to rates near 1e-15, which an FPGA emulator would need weeks to
reach at each signal-to-noise point. Each of its identical partitions makes
Gaussian channel noise for the all-zero codeword, turns it into 6-bit channel
LLRs and decodes one frame of 1,536 bits per 768 cycles. A collector at the
top level counts every decoded frame in two histograms and streams a record of
each failed frame to the host in frame order. The host runs the chip over an
AXI4-Lite port and receives the records over AXI4-Stream.

The chip is built in ASAP7 and runs at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The partition is hardened once and placed ``NUM_PARTITIONS`` times
around the collector. The parameter may be 6 to 8 and is set to 6, the count
that brings the placed cells nearest the planned 241,000 (see
:doc:`implementation`). Ports, registers and visible behaviour are in :doc:`interface`.
This chapter gives the function and the arithmetic, which the reference model
(``model/``) follows bit for bit.

Data flow in a partition
------------------------

The noise source writes one frame of channel LLRs into a free frame slot.
Once the frame is complete it joins a queue. The decoder takes the oldest
queued frame, decodes it in place between two slots in different banks, and
reports the result. Its two slots are then free again.

.. list-table:: Partition resources
   :header-rows: 1

   * - Resource
     - Macros
     - Use
   * - Frame buffer
     - 6 x ``fakeram7_64x256``, three banks of two
     - six frame slots of 24 words of 512 bits
   * - Message store
     - 2 x ``fakeregfile_128x64``
     - edge signs; check-node minima
   * - Noise source
     - none
     - one Box-Muller unit, two samples a cycle
   * - Decoder
     - none
     - 64 check-node units, 64-way shifter, syndrome
   * - Memory BIST
     - none
     - March C- over all eight macros

The code
--------

The parity-check matrix has 4 x 24 circulant blocks of 64 x 64 (1,536 bits,
256 checks, rate 5/6). Every block is a shifted identity, so each bit is in
exactly one check of each layer. Block (L, c) with shift s connects check row
r of layer L to bit 64 c + ((r + s) mod 64). The shifts are:

.. list-table:: Shift table (rows are layers 0 to 3, columns 0 to 23)
   :stub-columns: 0

   * - 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0
   * - 61 24 5 39 36 3 63 13 43 8 53 11 2 54 29 57 10 58 46 50 6 4 26 17
   * - 63 3 31 49 42 6 18 60 48 24 2 19 17 20 30 47 45 22 38 41 59 26 62 50
   * - 15 59 42 29 32 2 21 28 41 1 22 56 3 48 6 13 50 30 63 11 14 9 12 8

``model/base_matrix.py`` made the table. For every pair of layers the 24
shift differences are distinct modulo 64, which rules out cycles of length 4
(girth at least 6), and none is zero, so every column moves between every
pair of layers. Of 40 tables that met both rules the script kept the one with
the fewest cycles of length 6 (484). The model checks both rules again.

Decoder
-------

Word widths
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Channel LLR
     - 6-bit two's complement, stored as 8 bits
     - -31 to 31
   * - Extrinsic Q and posterior P
     - 8-bit two's complement
     - -127 to 127
   * - Check-node magnitude m
     - unsigned
     - 0 to 31
   * - Message R
     - sign and magnitude
     - -24 to 24

``sat(v)`` limits v to -127 to 127, so -128 never occurs. The sign of a value
is its top bit, so zero counts as positive. The hard decision of a posterior
is its sign bit, and for the all-zero codeword every one is a bit error.

Lane order
~~~~~~~~~~

A frame-buffer word holds one block column c as 64 lanes of 8 bits. In the
order of layer L, lane r holds bit 64 c + ((r + s(L, c)) mod 64), which is the
bit that check r of layer L sees in that column. Lanes 0 to 31 are in the
bank's west macro (lane r at bits 8r + 7 to 8r) and lanes 32 to 63 in its east
macro. The noise source writes frames in natural order, lane r holding bit
64 c + r, which is the order of a layer with every shift zero.

To bring a word from one lane order with shifts s' to another with shifts s,
lane r of the result takes lane (r + s(c) - s'(c)) mod 64 of the input.

Passes
~~~~~~

A frame is decoded in passes p = 0, 1, 2 and so on. Pass p works on layer
p mod 4, takes the 24 words that pass p - 1 produced (for p = 0, the channel
LLRs in natural order), and produces 24 words for the other slot, of which
the last goes to the next pass without the bank (see Schedule). For each column
c, in the order given under Schedule below:

1. P = sat(Q + Rnew), in the lane order of pass p - 1. Q is the word read.
   Rnew is the message of layer (p - 1) mod 4 for this column from pass
   p - 1, and zero in pass 0.
2. P is rotated into the lane order of layer p mod 4 (from natural order in
   pass 0).
3. Qnew = sat(P - Rold), where Rold is the message of layer p mod 4 for this
   column from pass p - 4, and zero for p < 4.
4. Qnew is written to the other slot, its 64 sign bits to the message store,
   and it updates the 64 check-node units.

Each check-node unit r keeps min1, min2, idx and sgn, set to 31, 31, 0 and 0
at the start of a pass. For column c it takes m = min(|Qnew[r]|, 31) and the
sign bit b of Qnew[r]:

- if m < min1: min2 = min1, min1 = m, idx = c;
- else if m < min2: min2 = m;
- sgn = sgn xor b.

The message of that layer for column c, lane r, has magnitude
norm(idx = c ? min2 : min1) and is negative when sgn xor b is 1, where b is the
sign bit of that column's Qnew in the same pass. norm(m) = m - (m >> 2), which
is the normalization factor 0.75 rounded up. Rnew takes b from the word just
read (the same Qnew), and Rold from the edge signs that the message store
kept from pass p - 4.

Syndrome and stop
~~~~~~~~~~~~~~~~~

The posteriors P of pass p are those after p layer updates (the channel LLRs
for p = 0). During the pass, their hard decisions are counted (bit errors) and
brought into the lane order of each of the four layers (the shifter's output
for layer p mod 4, three one-bit rotators for the others), where 256 parity
accumulators form the full syndrome. At the end of pass p the frame stops if
the syndrome is zero, or if p = 4 x ``ITER_LIMIT`` (the final pass, in which
the check-node results are not used). Otherwise pass p + 1 follows.

The report then holds ``updates`` = p, the bit errors and the syndrome weight
of pass p, and ``converged`` when the syndrome is zero. ``channel_errors`` is
the bit-error count of pass 0. The work of the stopping pass on its own layer
is discarded.

Schedule
~~~~~~~~

A pass takes 28 cycles and an iteration 112. Pass p processes its 24
columns in ascending order (0 to 23) when p is even and in descending order
(23 to 0) when p is odd, so the first column of a pass is the last column of
the one before. That column is forwarded: its Qnew stays in the decoder's
Qnew register, where the next pass takes it as Q in the cycle in which it
would have read it, and it is neither written to the bank nor read from it.
Pass 0 reads all 24 channel words from the frame's slot.

The order changes no result. The message of column c is the minimum
magnitude over the other 23 columns and the parity of their signs. When
several columns share the smallest magnitude, min2 equals min1 and every
column gets the same magnitude whichever of them idx names, so the messages,
the edge signs and every report are the same in either order.

Cycles are counted from the first bank read of a pass. Column k of the pass
(in its own order) has its read in cycle k and its write in cycle k + 6,
which is the read-to-write latency (at most 8 by the requirements), and it
enters the check-node units in cycle k + 6. The last column of pass p enters
in cycle 29, after the one before it in cycle 28. The first column of pass
p + 1 forms P = Q + Rnew in cycle 30. Its message excludes its own
contribution, so it takes min1 and the sign parity as they stood before the
last column entered (in cycle 29), while the second column, in cycle 31,
takes the complete results (cycle 30). This wait for the last column's
check-node result sets the pass length, and it is one cycle shorter than
the wait for the complete result that the first column of any other order
would have.

The single port holds at the boundary. Pass p writes its bank last in
cycle 28 (column 22), and pass p + 1 first reads that bank in cycle 29
(its second column), so no bank is read and written in the same cycle. A
bank that the decoder uses is read in 23 and written in 23 of every 56
cycles (24 reads in pass 0) and idle in one stretch of 10 cycles. The noise
source needs 3.5 of them, one for each 256-bit word.

.. list-table:: Pass timing
   :header-rows: 1

   * - Event
     - Cycle of pass p
   * - column k read (k = 1 to 23; also k = 0 in pass 0)
     - k
   * - column k written (k = 0 to 22)
     - k + 6
   * - last column into the check-node units
     - 29
   * - first column of pass p + 1, in place of its read
     - 28 (forwarded, no bank access)
   * - syndrome complete, stop decided
     - 29

The six cycles from read to write are six register stages. A column's word
is captured by the macro at its read edge and lands in each register below
one edge after the one before it. The macro's write port takes the ``qnew``
register directly, so the write is the sixth edge after the read. Every
stage is needed for the clock, and the pass length leaves no spare cycle: a
seventh stage would make every pass 29 cycles.

.. list-table:: Read-to-write stages
   :header-rows: 1

   * - Edge after the read
     - Register
     - Work ahead of it
   * - 0
     - macro read address (``efe_ram_64x256``)
     - bank read issued
   * - 1
     - ``word``
     - bank select, or the forwarded ``qnew``
   * - 2
     - ``posterior``
     - P = sat(Q + Rnew)
   * - 3
     - shifter ``middle``
     - rotation by the low three bits of the amount
   * - 4
     - shifter ``lanes_out``
     - rotation by the high three bits
   * - 5
     - ``qnew``
     - Qnew = sat(P - Rold)
   * - 6
     - macro write, check-node units, message store
     - write of Qnew, its signs and the check-node update

Passes at a boundary and the stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The syndrome of pass p is complete in cycle 29, one cycle into pass
p + 1, whose first two columns have been issued by then. If the frame stops
they are dropped before they write a bank, an edge sign or a check-node
unit, and nothing else of the frame is written after that cycle. A frame
that stops after pass p holds the decoder for 28 (p + 1) + 2 cycles from the
cycle in which it issues its first read. The
next queued frame starts two cycles later, or four after a frame that did
not converge, once the partition's report register has taken the result.

The report of the stopping pass is formed as before, and the work of the
stopping pass on its own layer is discarded.

Stop and restart
~~~~~~~~~~~~~~~~

A restart or a partition reset in mid-frame clears the decoder's pipeline
valid bits, the forwarding state with them, the frame queue, the filling
slot and the write buffer, and frees every slot. Nothing of the interrupted
frame is reported. A BIST run leaves test patterns in the frame buffer and
the message store, and the decoder state is not kept across it, so
``CTRL.START`` must follow before a functional run. If the run is resumed
without it, every partition goes on from whatever the macros hold: it still
reports one result for each frame that it finishes, and the collector still
counts every report and streams the failed ones in frame order, but the
contents of those reports match no generated frame and must be discarded by
the host.

Throughput
~~~~~~~~~~

At the workload point (3.32 dB, 6.03 iterations on average, 23% of the
frames at the limit) the decoder is busy about 708 of every 768 cycles. The
reference model's long-run schedule puts the noise source at 779.5 cycles a
frame there, against 800.3 for the frozen 30-cycle pass, and at 830.2
against 877.6 at the mean plus two standard deviations of a 64-frame window
(:doc:`model`). Both points still miss 768, because runs of frames at the
limit (1,374 cycles each) fill the four waiting slots.

The model also judges waiting frames packed at 6 bits in nine slots, a
27-cycle pass with two forwarded columns, and both together (:doc:`model`).
None of them is adopted. Both together come nearest, at 768.6 cycles a frame
at the workload point and 794.4 to 794.5 at the window's mean plus two standard
deviations, and are limited by the frame buffer, which holds at most seven
waiting frames when every one of them is packed.

Frame slots
~~~~~~~~~~~

Each bank has two slots, words 0 to 23 and 32 to 55. A slot is free, filling,
queued, or held by the decoder. The noise source fills one free slot at a
time and appends it to the queue when its 48 half-words are written. When the
decoder is idle and the queue is not empty, it takes the oldest queued slot as
its first read slot and a free slot in another bank as its partner, and
alternates between them pass by pass. Since a frame ends by freeing two slots
in two banks and the noise holds at most one filling slot, a partner is always
there. While the decoder is idle the noise source leaves two slots free for
that reason. When a frame ends both slots are freed. Up to four frames wait in the
queue, when the decoder holds two slots and the noise source has filled the
other four.

The noise source writes a bank only in cycles in which the decoder leaves it
idle. Its words pass a three-word write buffer, behind the packing register,
since a bank can be busy for 46 cycles in a row (one pass writing it, the next
reading it) while 256-bit words arrive every 16 cycles. The generators hold
when the write buffer and the output queue are full, so no sample is lost.
A hold cycle counts as a wait for a slot when the noise source has no
filling slot, and as a wait for a bank port otherwise. Port waits occur only
after a wait for a slot, when the words held back drain into a slot in a
bank that the starting frame uses.

Message store
~~~~~~~~~~~~~

Macro 0 holds the edge signs of Qnew, one word for each layer and column
(address 32 L + c). Macro 1 holds the check-node results of each layer,
16 words of four units (min1, min2, idx and sgn, 16 bits a unit) at address
16 L + w. The old results of the next layer are read during the current pass,
and the results of a pass are written during the next pass.

Noise source
------------

Each cycle the source makes one pair of Gaussian samples by the Box-Muller
method, x0 = f cos(a) and x1 = f sin(a), with f = sqrt(-2 ln u0) and
a = 2 pi u1, and scales them to channel LLRs. The integer steps below define
the samples exactly. Tables are rounded to nearest, and ``>>`` is a shift
that rounds towards minus infinity.

Uniform generators
~~~~~~~~~~~~~~~~~~

Two generators, A and B, are each the combined Tausworthe generator taus88
(L'Ecuyer, "Maximally equidistributed combined Tausworthe generators",
Mathematics of Computation 65, 1996) with three 32-bit components:

.. code-block:: text

   t = ((s1 << 13) ^ s1) >> 19;   s1 = ((s1 & 0xFFFFFFFE) << 12) ^ t
   t = ((s2 <<  2) ^ s2) >> 25;   s2 = ((s2 & 0xFFFFFFF8) <<  4) ^ t
   t = ((s3 <<  3) ^ s3) >> 11;   s3 = ((s3 & 0xFFFFFFF0) << 17) ^ t
   out = s1 ^ s2 ^ s3

At a restart each component is loaded with its ``NOISE_SEED`` register ORed
with 0x10, which keeps it above the generator's forbidden low values. Both
generators step once for each sample pair, and the pair's 32-bit outputs are
a and b. Then

- u0 = {a, b[31:17], 1}, a 48-bit odd integer, so u0 / 2^48 lies in (0, 1)
  at the midpoints of 2^47 intervals;
- u1 = b[15:0].

Logarithm
~~~~~~~~~

lz is the count of leading zeros of u0 (0 to 47), and n = u0 << lz (48 bits).
The fraction x = n[46:24] is split into i = x[22:17] and d = x[16:0].
With LN[k] = round(2^24 ln(1 + k/64)) for k = 0 to 64 (LN[64] = 11629080):

.. code-block:: text

   lnm = LN[i] + (((LN[i+1] - LN[i]) * d) >> 17)
   E   = 2 * ((lz + 1) * LN[64] - lnm)

E is -2 ln(u0 / 2^48) with 24 fraction bits, at least 2 and below 2^31.

Square root
~~~~~~~~~~~

z is the count of leading zeros of E as a 32-bit number, and s = z >> 1.
W = E << 2s (32 bits), j = W[31:26] (16 to 63), t = W[25:10]. With
SQ[k] = round(2^21 sqrt(k)) for k = 16 to 64 (SQ[64] = 2^24):

.. code-block:: text

   sq = SQ[j] + (((SQ[j+1] - SQ[j]) * t) >> 16)
   F  = sq >> (4 + s)

F is f with 16 fraction bits (below 2^20).

Sine and cosine
~~~~~~~~~~~~~~~

The quadrant is q = u1[15:14]. The angle inside it is given twice, as
phi = {u1[13:0], 1} and psi = 2^15 - phi (both 15 bits, odd). With
SN[k] = round(2^16 sin(pi k / 128)) for k = 0 to 64 (SN[64] = 65536), and for
v of 15 bits split into k = v[14:9] and o = v[8:0]:

.. code-block:: text

   S(v) = SN[k] + (((SN[k+1] - SN[k]) * o) >> 9)
   sv = S(phi)
   cv = S(psi)

.. list-table:: Quadrant
   :header-rows: 1

   * - q
     - cos a
     - sin a
   * - 0
     - +cv
     - +sv
   * - 1
     - -sv
     - +cv
   * - 2
     - -cv
     - -sv
   * - 3
     - +sv
     - -cv

Samples
~~~~~~~

X0 = (F * |cos a|) >> 16 and X1 = (F * |sin a|) >> 16, each then negated when
its sign in the quadrant table is minus. X0 and X1 are samples of N(0, 1) with
16 fraction bits, and the distribution is exactly symmetric.

LLR scaling
~~~~~~~~~~~

For the all-zero codeword sent as +1 over a channel with noise sigma, the LLR
is 2/sigma^2 + (2/sigma) n. With ``LLR_OFFSET`` and ``LLR_GAIN`` holding
those two terms in LLR steps, with 8 fraction bits:

.. code-block:: text

   y = LLR_OFFSET * 2^16 + LLR_GAIN * X
   q = clamp((y + 2^23) >> 24, -31, 31)

Sample pair k gives channel LLRs 2k (from X0) and 2k + 1 (from X1). Packed
words wait in a two-word output queue before the decoder's write buffer; a
restart empties it with the rest of the pipeline. After a
restart, frame m is made of LLRs 1536 m to 1536 m + 1535, and LLR 1536 m + i
belongs to bit i. A 256-bit word holds 32 consecutive LLRs as 8-bit values,
the first in bits 7 to 0, so word 2c + h of a frame is the west (h = 0) or
east (h = 1) half of column c.

Accuracy
~~~~~~~~

The model evaluates the tail of the sample distribution exactly, over every
value of u0 (by classes of equal lz and x) and all 65,536 values of u1, and
compares it with the Gaussian to 7 sigma. The largest sample is 8.16 sigma
(u0 = 1). The interpolation errors are 3.0e-5 for the logarithm, 1.2e-4
(relative) for the square root and 9.6e-5 for the sine, which moves a 7-sigma
sample by less than 0.001 sigma. The results are in :doc:`model`.

Memory BIST
-----------

One engine per partition tests all eight macros at once with March C-, in
the form given in "A Failure Testing System with March C- Algorithm for
Single Event Upset" (section 2, March C- algorithm description)

    {up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)}

where 0 stands for the background word and 1 for its inverse. It runs once for
each background selected in ``BIST_BACKGROUNDS``, in the order solid 0,
solid 1, checkerboard 0101, checkerboard 1010. In a checkerboard, bit k of the
word at address a is (k + a) mod 2 (0101) or its inverse (1010), so adjacent
bits and adjacent words differ whatever the macro's bit-to-column mapping. Solid backgrounds cannot show a
fault between neighbouring cells that hold the same value, which is why the
checkerboards are run as well ("Implementing run-time fault detection for
SRAM using checkerboard algorithms", the section on coupling faults).
One address counter runs over 128 words; the 64-word macros act only on its
lower half. Every read is compared with the expected word, and any mismatch
sets that macro's bit of ``bist_fail``.

.. list-table:: ``bist_fail`` bits
   :header-rows: 1

   * - Bit
     - Macro
   * - 0, 1
     - bank 0 west, east
   * - 2, 3
     - bank 1 west, east
   * - 4, 5
     - bank 2 west, east
   * - 6
     - message store, edge signs
   * - 7
     - message store, check-node results

Collector
---------

The collector stamps each ``rpt_start`` with its 60-bit cycle count and keeps
the stamps in a two-entry queue for each partition, since at most two frames
of a partition are in flight. A report takes the stamp at the head of its
partition's queue. The log's release rule (the oldest entry leaves once it is
older than every frame in flight) cannot deadlock: the oldest entry belongs to
some partition k and is older than k's frames in flight, and a partition l
with an older frame in flight is below its quota, because its own entries are
older still and the oldest entry is older than them, so its report is taken
and the frame leaves the flight. With 16 entries and a quota of two for each
of up to eight partitions the log never overflows.

Clocks and resets
-----------------

``axil_clk`` comes from a clock gate at the top that passes every second core
pulse, so its rising edges coincide with core edges. The gate's enable is a
divide-by-two register with no reset, which toggles at every core edge in
every state, resets included, so the clock never runs faster or slower than
one pulse in two core cycles. A reset load would cut or stretch one period
whenever it met the divider in the other phase. The bridge's port registers
use ``axil_clk_out``, the same clock forwarded to the south edge.
``s_axil_phase`` shows the same phase as a level.

The core reset is synchronized on ``axil_clk``, so its synchronous reset acts
on divided edges at the slave and lasts at least two of them even for a short
pulse on ``rst_n``. The core registers its copies from the synchronizer, one
core cycle after its release, and leaves reset on the same ``axil_clk`` edge as
the slave's registers. The slave's ports refuse new accesses from a copy that
passes two more ``axil_clk`` registers, and the core reset leaves the slave's
handshake to ``s_axil_aresetn``. What a four-state simulation must assume about the divider is in
:doc:`interface`.

In scan shift the clock mux at the top passes ``scan_clk`` to every register
of both levels, and every clock gate is opened by ``test_mode``.

Each partition has four clock gates: noise, decoder, memories and BIST. The
first three open while ``ctl_run`` is 1, during a restart and during reset,
and the memory gate also while the BIST engine runs. The BIST gate opens while
the engine runs, at its start and during reset. The configuration, report and
port registers are not gated. A pulse between a free and a gated register
(the credit to the decoder, the decoder's frame start) is held until the gated
side has seen a clock edge, so a pause cannot lose it.

A BIST run leaves test patterns in the macros, so ``CTRL.START`` must follow
it before a functional run.

RTL freeze
----------

The RTL is frozen at commit 0bdfa39. Line and branch coverage are above 90%
at both levels and are checked in CI. A later change to the RTL must give its
reason, from a report, a review or a failing test, in its commit message.
