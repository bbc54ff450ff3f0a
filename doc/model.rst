Reference model
===============

The reference model computes, bit for bit, the report that a partition gives
for each frame. It covers the noise source from the seed registers to the
6-bit channel LLRs and the layered decoder from the LLRs to the report word,
following :doc:`specification` step by step. A cycle-level model of one
partition's frame slots, queue and banks gives the throughput. The model is
Python 3.11 with numpy and lives in ``model/``. The testbench compares every
report with it through the case files in ``tests/cases/``.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Contents
   * - ``efe_model/code.py``
     - shift table (the only copy), base matrix rules, lane orders, parity-check matrix
   * - ``efe_model/noise.py``
     - taus88 generators, u0 and u1, logarithm, square root and sine tables and steps, X0 and X1, LLR scaling and clamp, ``words`` and ``llrs``
   * - ``efe_model/decoder.py``
     - ``decode``, ``decode_batch``, ``decode_passes``, report packing
   * - ``efe_model/reference.py``
     - scalar noise source and decoder, one lane and one column at a time
   * - ``efe_model/accuracy.py``
     - exact tail of the noise distribution, sample moments, interpolation errors
   * - ``efe_model/schedule.py``
     - cycle-level model of frame slots, queue, bank schedule and noise writes
   * - ``efe_model/scenarios.py``, ``cases.py``
     - LLR step, testbench scenarios and their seeds, case files
   * - ``efe_model/checks.py``, ``calibrate.py``
     - model checks with their self-test, calibration tables
   * - ``base_matrix.py``
     - the search that produced the shift table, which it still reproduces

.. list-table:: Commands
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``python3 model/run.py check [--self-test] [--quick]``
     - runs every check, exits nonzero on a failure
   * - ``python3 model/run.py noise``
     - writes ``tests/cases/noise_seed1.hex``
   * - ``python3 model/run.py cases``
     - writes the scenario case files
   * - ``python3 model/run.py calibrate``
     - LLR step, scenario and throughput tables below
   * - ``python3 model/run.py schedule [--frames N] [--design NAME]``
     - noise-source rate and hold cycles by cause of every decoder schedule (or the one named) at every word phase, at the workload point and at the window's mean plus two standard deviations
   * - ``python3 model/run.py trace NAME P K [--words]``
     - passes of frame K of partition P in a scenario, with the words each pass writes
   * - ``python3 model/base_matrix.py``
     - repeats the shift table search and compares the result with ``code.py``

Calls
-----

``decoder.decode(llr, iter_limit)`` takes the 1,536 channel LLRs of a frame
(-31 to 31, natural order) and the ``ITER_LIMIT`` register value, and returns
the 64-bit report word. ``decoder.decode_batch`` does the same for an array of
frames. ``decoder.decode_passes(llr, iter_limit)`` returns one entry per pass
with the posteriors in natural order, the bit errors, the 256 syndrome bits
(check r of layer L at 64 L + r), the stop flag and the 24 words that the pass
writes in its layer's lane order.

``noise.words(seeds, offset, gain, count)`` returns the first 256-bit words
after a restart as integers, the first LLR in bits 7 to 0.
``noise.llrs(seeds, offset, gain, frames)`` returns frames of 1,536 LLRs. The
six seeds are the ``NOISE_SEED`` register values (A0 to A2, B0 to B2) before
the OR with 0x10. The first sample pair uses each generator's output after its
first step, as in the published taus88 routine.

Decoder
~~~~~~~

The decoder works on a whole pass at once and keeps every word in the lane
order in which the frame buffer holds it, so rotations, the posterior sum
before the shifter and the old message after it happen where the
specification places them. Because each check-node unit takes the columns in
order with strict less-than, min1 is the smallest magnitude, idx the first
column that holds it and min2 the smallest magnitude among the other columns,
which the vector form computes directly. A batch of frames is decoded
together, and each frame reports from its own stopping pass. A frame at the
limit of 12 iterations takes 21 ms.

The scalar decoder in ``reference.py`` follows the text of the specification
lane by lane, with the sequential check-node rule. It is kept as a second
reading of the specification, and it agrees with the vector decoder on all 472
frames of the case files.

Checks
------

``model/run.py check`` runs the checks below. With ``--self-test`` it runs each
of them again on a wrong input, which must fail. ``--quick`` uses smaller
samples.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Pass condition
     - Wrong input in the self-test
   * - noise
     - Scalar and vector noise agree and ``noise_seed1.hex`` matches. Mean and variance are within five standard errors, the interpolation errors within the limits below, and the exact tail within 2% of the Gaussian from 1 to 7 sigma. The largest sample is 8.16 sigma.
     - SQ[49] bit 16 flipped (tail), SN[32] bit 14 flipped (moments), LN[20] bit 20 flipped (noise file), SN[10] bit 3 flipped (interpolation)
   * - decoding
     - At least 99% of 400 noisy frames at 4.0 dB decode to the all-zero codeword. The scalar and vector decoders agree on six frames with limits 0, 1, 3, 12 and 15. One frame at the limit takes under 0.1 s.
     - Rnew added after the shifter
   * - base matrix
     - The shift differences are distinct and nonzero for every pair of layers, there are 484 cycles of length 6, and every column has weight 4 and every row 24.
     - shift (2, 5) set equal to (1, 5)
   * - case files
     - Every case file matches the model, and the scalar decoder gives every report.
     - one report bit flipped in a copy of the files
   * - schedule
     - For the forwarded design and the three proposals below: every column's Q, message and bank word are ready when its P is formed, and at every word phase the decoder never reads and writes one bank in the same cycle, a partner slot is always found, the queue stays within its slots, the write buffer never holds more than three words, and the noise source never waits for a bank port except while words held back by a wait for a slot drain.
     - two-word write buffer; a 28-cycle pass without the forwarded column; a 27-cycle pass with one forwarded column; a 27-cycle pass with two forwarded columns whose messages do not take the next state; a 26-cycle pass with three forwarded columns

Noise source
~~~~~~~~~~~~

The tail is evaluated exactly rather than sampled. F depends only on u0, and
only through the leading-zero count and the 23 fraction bits x that the
logarithm uses. The model runs the integer steps on one representative u0 for
each pair (lz, x), weighted by the number of the 2^47 u0 values that share it,
and so obtains the number of u0 values that give each F. For each F it counts
those of the 65,536 u1 values for which ``(F * |cos a|) >> 16`` exceeds the
threshold. The u0 and u1 values are taken as uniform and independent, which
holds because they come from different bits of the generator outputs. X0 and
X1 have the same distribution, because the multisets of ``|cos a|`` and ``|sin a|``
over u1 are equal, which the check confirms.

.. list-table:: Exact tail against the Gaussian (``model/run.py check``)
   :header-rows: 1

   * - t (sigma)
     - P(\|X\| > t), model
     - P(\|N\| > t), Gaussian
     - Ratio
   * - 1
     - 3.172549e-01
     - 3.173105e-01
     - 0.99982
   * - 2
     - 4.547398e-02
     - 4.550026e-02
     - 0.99942
   * - 3
     - 2.697711e-03
     - 2.699796e-03
     - 0.99923
   * - 4
     - 6.320987e-05
     - 6.334248e-05
     - 0.99791
   * - 5
     - 5.719777e-07
     - 5.733031e-07
     - 0.99769
   * - 6
     - 1.967654e-09
     - 1.973175e-09
     - 0.99720
   * - 7
     - 2.550653e-12
     - 2.559625e-12
     - 0.99649

The largest sample the source can give is 8.1563 sigma (u0 = 1).

.. list-table:: Other noise figures (``model/run.py check``)
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Measured
     - Limit
   * - mean of 33,554,432 samples (X0 and X1)
     - -0.000011
     - 0.000863
   * - variance of the same samples
     - 1.000023
     - 1 +- 0.001221
   * - largest of the same samples
     - 5.515 sigma
     -
   * - logarithm interpolation error, absolute
     - 3.011e-05
     - 3.1e-05
   * - square root interpolation error, relative
     - 1.150e-04
     - 1.2e-04
   * - sine interpolation error, absolute
     - 9.612e-05
     - 1.0e-04

Decoding to the all-zero codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At Eb/N0 = 4.0 dB, 400 frames with 29.2 channel errors on average all
decode to the all-zero codeword with a zero syndrome, in 1.86 iterations on
average, with the shift table of :doc:`specification`, whose shifts differ
between every pair of layers. With Rnew added after the shifter (item R1 of
:doc:`design_review`) only 27% of the same frames decode.

Throughput
~~~~~~~~~~

The schedule model runs one partition cycle by cycle. A frame that stops
after pass p holds the decoder for 28 (p + 1) + 2 cycles. Cycle k of a pass
reads column k of its read slot (k = 1 to 23 after pass 0, whose first
column comes from the Qnew register) and cycle k + 6 writes column k to the
other slot (k = 0 to 22), so the writes of one pass run one cycle into the
next. The model flags any cycle in which the decoder would use one bank
twice. The next queued frame starts 2 cycles after the frame ends, or 4 when
it did not converge, as the report register requires. The noise source completes a
256-bit word every 16 cycles into a three-word write buffer and writes one
word a cycle into a bank that the decoder leaves idle. It claims a slot when
the first word of a frame reaches the head of the buffer, taking a free slot
in a bank that the decoder does not hold if there is one, and while the
decoder is idle it leaves two slots free. The decoder takes as partner the
lowest free slot in another bank. The frozen design (30-cycle pass, no
forwarding) runs in the same model for comparison.

Whenever the decoder runs out of frames, it starts the next one in the cycle
after that frame is queued, which lines its passes up with the noise words
again. The word phase is therefore applied as an extra delay of 0 to 15 cycles
before such a start, and the run begins with one frame queued and the first
word completing at the phase cycle.

The rate is taken at the noise source, as the cycles between the first words
of noise frames 20 and 1,990 over 1,970, and the hold cycles are counted by
cause over the same window. A hold is a wait for a slot when the noise
source has no slot to fill, and a wait for a bank port otherwise. The frames
come from decoding the first 2,000 frames of partition 0's workload seeds at
3.32 dB (mean 6.03 iterations, taken as the mean of ``updates`` / 4 without
rounding, 3.74 standard deviation, 23.0% at the limit)
and at 3.24 dB, where the mean is 6.98 iterations (32.0% at the limit). That
is the mean plus two standard deviations of a 64-frame window, 6.96.

.. list-table:: Rate at the noise source, phases 0 to 15 (``model/run.py schedule``)
   :header-rows: 1

   * - Point
     - Design
     - Cycles per frame
     - Slot waits per frame
     - Port waits per frame
   * - workload, 6.03 iterations
     - frozen, 30-cycle pass
     - 800.3 to 800.4
     - 30.7 to 30.9
     - 1.5 to 1.6
   * - workload, 6.03 iterations
     - forwarded, 28-cycle pass
     - 779.5 to 779.6
     - 11.0 to 11.1
     - 0.5 to 0.6
   * - window mean + 2 sigma, 6.98 iterations
     - frozen, 30-cycle pass
     - 877.6 to 877.7
     - 105.6 to 105.7
     - 4.0
   * - window mean + 2 sigma, 6.98 iterations
     - forwarded, 28-cycle pass
     - 830.2 to 830.3
     - 59.6 to 59.8
     - 2.6

At every phase and both points the write buffer peaks at three words, the
queue at four frames, a partner is always found, and every port wait falls
while the words of a frame that waited for a slot drain into a bank that the
starting frame uses. The frozen design's report-to-report mean in the same
model is 800.7 cycles at the workload point (799.5 to 799.7 in the earlier
model, which started the next frame in the cycle after the last pass).

The goal of 768 cycles is still missed, by 1.5% at the workload point and by
8% at the window's mean plus two standard deviations. The decoder is busy
for about 708 of every 768 cycles at the workload point, but frames at the
limit (1,374 cycles) come in runs that fill the four waiting slots, after
which the noise source waits for a slot.

The loss falls quickly with the mean iteration count:

.. list-table:: Cycles per frame at the noise source against Eb/N0 (``model/run.py calibrate``, phase 0)
   :header-rows: 1

   * - Eb/N0 (dB)
     - Mean iterations
     - At the limit
     - Frozen, 30-cycle pass
     - Forwarded, 28-cycle pass
   * - 3.32
     - 6.03
     - 0.230
     - 800.3
     - 779.5
   * - 3.4
     - 5.10
     - 0.144
     - 770.7
     - 768.5
   * - 3.5
     - 4.10
     - 0.077
     - 768.0
     - 768.0
   * - 3.6
     - 3.37
     - 0.037
     - 768.0
     - 768.0

Proposed schedules
~~~~~~~~~~~~~~~~~~

Three more designs run in the same model as named options of
``model/run.py schedule --design NAME``. Each keeps the read-to-write
latency of 6 cycles, one column per cycle into the check-node units, the
limit of 12 iterations, the result of every frame and the three banks of two
``fakeram7_64x256``. The model also holds each design to its column
dependencies: a column's Q, its message and, for a column read from a bank,
the bank word must be ready in the cycle its P is formed. A message formed in
cycle u - 1 for a P in cycle u sees the columns that entered the check-node
units by cycle u - 2.

The model now also counts the bank read that the pass after a frame's last
one issues before the stop drops it (cycle 29 of the last pass in the 28-cycle
design). The frozen and forwarded figures in the table above are unchanged
by it.

Packed waiting frames (``packed``)
''''''''''''''''''''''''''''''''''

The channel LLRs lie in -31 to 31, so a frame fits in 18 bank words at 6 bits
a value, where the decoder needs 24 words at 8 bits. The noise source writes
every frame packed, and each bank holds three slots:

.. list-table:: Bank words in the packed layout
   :header-rows: 1

   * - Words
     - Use
   * - 0 to 23
     - 8-bit slot: column c of a frame that the decoder holds in word c, or one packed frame in words 0 to 17
   * - 24 to 41
     - packed slot
   * - 42 to 59
     - packed slot
   * - 60 to 63
     - unused

The decoder holds two 8-bit slots in two banks, so seven of the nine slots
can hold waiting frames, and the report's 3-bit queue count still covers the
queue. The west macro keeps lanes 0 to 31 and the east macro lanes 32 to 63.
A half-column h(c) is then 32 values of 6 bits (value r in bits 6r + 5 to
6r), 192 bits, and the half-columns 4g to 4g + 3 fill words 3g to 3g + 2 of
the slot in each macro (g = 0 to 5):

.. list-table:: Macro word of a packed frame, by 64-bit quarter
   :header-rows: 1

   * - Word
     - Bits 63:0
     - Bits 127:64
     - Bits 191:128
     - Bits 255:192
   * - 3g
     - h(4g) 63:0
     - h(4g) 127:64
     - h(4g) 191:128
     - h(4g + 1) 63:0
   * - 3g + 1
     - h(4g + 1) 127:64
     - h(4g + 1) 191:128
     - h(4g + 2) 63:0
     - h(4g + 2) 127:64
   * - 3g + 2
     - h(4g + 2) 191:128
     - h(4g + 3) 63:0
     - h(4g + 3) 127:64
     - h(4g + 3) 191:128

The noise source still completes a half-column every 16 cycles, west and
east in turn. Each macro has a 192-bit carry register. The first half-column
of a group of four goes into the carry, and each of the other three completes
a word from the carry and the new values, leaving the rest in the carry. A
frame therefore gives 36 writes instead of 48, six in every 128 cycles and
none in the first 32 cycles of each group. In the model the noise ticks every
16 cycles and the ticks at positions 0 and 1 of every eight write nothing.

Pass 0 of a packed frame reads word 3g + i of its slot in cycle 4g + i for
i = 0 to 2 and nothing in cycle 4g + 3. A 192-bit register in each macro's
read path keeps bits 255:64 of the last word read, and column c is taken as
follows, each 6-bit value then sign-extended to 8 bits:

.. list-table:: Columns of pass 0 from a packed slot
   :header-rows: 1

   * - c mod 4
     - Word read in cycle c
     - Half-column taken from
   * - 0
     - 3g
     - the word, bits 191:0
   * - 1
     - 3g + 1
     - the word's bits 127:0 above the register's bits 255:192
   * - 2
     - 3g + 2
     - the word's bits 63:0 above the register's bits 255:128
   * - 3
     - none
     - the register, bits 255:64

Every column thus reaches the P adder in the cycle an 8-bit read would give
it, and pass 0 keeps its 24 cycles, with its bank idle in six of them. A
frame that waits in a packed slot frees it at the end of pass 0 (cycle 24),
and pass 1 writes a third 8-bit slot outside the partner's bank. A frame that
waits in an 8-bit slot is decoded in place, pass 1 writing over the packed
words that pass 0 has read. The partner is an 8-bit slot in another bank.
Since a frame ends by freeing two 8-bit slots in two banks and an idle decoder
leaves two 8-bit slots free, the next frame always finds both. The noise
source claims a slot in a bank that the decoder does not hold if there is one,
a packed slot before an 8-bit one.

Two forwarded columns (``two forwarded``)
'''''''''''''''''''''''''''''''''''''''''

The pass takes 27 cycles. Pass p + 1 begins with the last two columns of
pass p, which are neither written nor read:

.. list-table:: First columns of pass p + 1, in cycles of pass p
   :header-rows: 1

   * - Column of pass p + 1
     - Column of pass p
     - P formed
     - Q from
     - Message needs
   * - first
     - last (23 in pass p's order)
     - 29
     - the Qnew register, in cycle 29
     - columns 0 to 22, the last entering in 28
   * - second
     - 22
     - 30
     - the word register, which keeps column 22's Qnew from cycle 28
     - every column but 22, the last entering in 29
   * - third
     - 21
     - 31
     - the bank, read in 29 (written in 27)
     - every column, complete in 30

The first two messages need a column that enters only one cycle before the
message is formed, so the check-node units must merge it: the first column's
min1 and sign parity are loaded from the units' next state in the cycle
column 22 enters, and the complete results (min1, min2, idx, sgn) in the
cycle the last column enters, one cycle earlier than in the 28-cycle pass.
The Qnew register feeds the P adder directly for the first column. Pass p
writes columns 0 to 21 in cycles 6 to 27, and pass p + 1 first reads that
bank in cycle 29, so the single port holds. A bank that the decoder uses is
read in 22 and written in 22 of every 54 cycles and idle in 10. The syndrome
is still complete in cycle 29, when three columns of the next pass have been
issued and are dropped, so a frame that stops after pass p holds the decoder
for 27 (p + 1) + 3 cycles.

A 26-cycle pass would form the first column's P in cycle 28, before the last
column's Qnew is formed and while column 22's only enters the units, and the
model's dependency check rejects it with any number of forwarded columns.
Going below 27 cycles needs a read-to-write latency of 5.

The combined design (``packed, two forwarded``) takes the packed layout with
the 27-cycle pass.

Results
'''''''

.. list-table:: Rate at the noise source of the proposals, phases 0 to 15 (``model/run.py schedule``)
   :header-rows: 1

   * - Point
     - Design
     - Cycles per frame
     - Slot waits per frame
     - Port waits per frame
     - Queue peak
   * - workload, 6.03 iterations
     - packed, 28-cycle pass
     - 770.3
     - 2.31 to 2.34
     - 0
     - 7
   * - workload, 6.03 iterations
     - two forwarded, 27-cycle pass
     - 774.0 to 774.1
     - 5.73 to 5.84
     - 0.26 to 0.30
     - 4
   * - workload, 6.03 iterations
     - packed, two forwarded
     - 768.6
     - 0.61
     - 0
     - 7
   * - window mean + 2 sigma, 6.98 iterations
     - packed, 28-cycle pass
     - 817.9 to 818.0
     - 49.90 to 49.96
     - 0
     - 7
   * - window mean + 2 sigma, 6.98 iterations
     - two forwarded, 27-cycle pass
     - 810.4 to 810.6
     - 40.63 to 40.79
     - 1.80 to 1.82
     - 4
   * - window mean + 2 sigma, 6.98 iterations
     - packed, two forwarded
     - 794.4 to 794.5
     - 26.43 to 26.48
     - 0
     - 7

At every phase and both points the write buffer peaks at three words, a
partner is always found and no port wait falls outside the drain after a
slot wait. The packed designs have no port wait at all, since a frame needs
a quarter fewer writes and pass 0 leaves its bank idle in six cycles.

No proposal meets 768 at the workload point. The combined design comes
nearest, 0.6 cycles a frame above it. In the window at phase 0 its noise
source waits three times (``hold_cause`` of ``schedule.Partition``), for 462,
192 and 538 cycles, each during a run of
frames at the limit that fills all seven waiting slots. The loss is set by the
storage: the three banks hold 192 words, the decoder needs 48, and seven
packed frames take 126 of the other 144, so an eighth waiting frame could only
span banks. At phase 0 the same call with ``buffer_words=20`` still gives
768.4 cycles, and with both gaps set to 0 768.6. The decoder is busy for 683.2 cycles a frame on average
at the workload point with the 27-cycle pass (707.3 with the 28-cycle one).
At the window's mean plus two standard deviations it is busy for 786.6 and
814.5 cycles, more than 768, so no queue can meet the goal there.

.. list-table:: Cost estimate of the proposals, not synthesized
   :header-rows: 1

   * - Design
     - Flops
     - Multiplexer bits
     - Estimated area
     - Utilization
   * - packed
     - 1,030: noise carries 384, read-path register 384, slot states, queue and slot registers about 80, stamp queue of 16 instead of 8 entries 184
     - 384 four-input (column select), 448 three-input (noise word and carry), 512 two-input (packed or 8-bit), 184 two-input (stamp read)
     - 720 um2
     - 42.1%
   * - two forwarded
     - about 10 in the sequencer
     - 512 two-input (Qnew register into the P adder), 512 two-input (word register hold), 64 two-input (Rnew sign); the check-node results take the next state instead of the state
     - 190 um2
     - 41.1%
   * - packed, two forwarded
     - about 1,040
     - the sum of both
     - 910 um2
     - 42.4%

The estimate counts 0.36 um2 a scan flop (0.29 um2 for the flop and 0.07 um2
for the scan swap, as in the first synthesis), 0.09, 0.17 and 0.26 um2 for a
two-, three- and four-input multiplexer bit, and 15% for placement repair, on
the partition's core of 53,100 um2 at 40.7% today. Every design stays below
47%.

The risks lie in timing rather than area. The packed read adds a four-input
and a two-input multiplexer between the bank's read data and the word
register. The two-forwarded pass puts normalization after the check-node
compare-select in the results' load path, and the Qnew register and its sign
in front of the P adder. The packed layout also changes the noise source's
words, so ``noise_seed1.hex`` and the testbench's noise comparison would need
a packed form. The 2,000-frame sample shows only three slot waits in the
combined design, so its rate at the workload point rests on a few runs of
frames at the limit.

Channel LLR scaling
-------------------

The scenarios use an LLR step of 0.25, so ``LLR_OFFSET`` = 256 x 8 / sigma^2
and ``LLR_GAIN`` = 256 x 8 / sigma, rounded, with sigma^2 = 1 / (2 R Eb/N0)
and R = 5/6. The step decodes as well as any finer one tried, and better than
coarser ones. Positive LLRs beyond 7.75 are clamped, which costs nothing
measurable because only the small and negative LLRs carry doubt.

The ``unbiased`` scenario gives its registers in place of an Eb/N0:
``LLR_OFFSET`` 0, which no Eb/N0 reaches with a useful gain, and the peak
scenario's ``LLR_GAIN`` of 0xD01. Its channel LLRs then take the sign of the
noise alone.

.. list-table:: LLR step at 3.5 dB, 1,000 frames (``model/run.py calibrate``)
   :header-rows: 1

   * - Step
     - ``LLR_OFFSET``
     - ``LLR_GAIN``
     - Clamped
     - Mean iterations
     - Failed
   * - 0.2
     - 0x2550
     - 0x1351
     - 0.638
     - 4.26
     - 0.083
   * - 0.25
     - 0x1dda
     - 0x0f74
     - 0.483
     - 4.17
     - 0.085
   * - 0.3125
     - 0x17e1
     - 0x0c5d
     - 0.296
     - 4.24
     - 0.086
   * - 0.375
     - 0x13e6
     - 0x0a4d
     - 0.152
     - 4.40
     - 0.096
   * - 0.5
     - 0x0eed
     - 0x07ba
     - 0.022
     - 4.63
     - 0.121

Case files
----------

Every case file begins with a ``//`` line naming the command that wrote it.

``noise_seed1.hex`` holds the first 4,096 words after a restart with seeds
A = (0x12345678, 0x9abcdef0, 0x0fedcba9), B = (0x87654321, 0x13579bdf,
0x2468ace0), ``LLR_OFFSET`` = 0x0400 and ``LLR_GAIN`` = 0x0600, one word of
64 hex digits a line.

``NAME.cfg.hex`` holds 52 values of 8 hex digits: ``SEED[p][k]`` on line
6 p + k for lines 0 to 47, then ``LLR_OFFSET``, ``LLR_GAIN``, ``ITER_LIMIT``
and N, the number of frames of each partition in the reports file. The seeds
are distinct and nonzero, with bit 4 already set. ``NAME.reports.hex`` holds
8 N report words of 16 hex digits, line p N + k being the report of partition
p's frame k after a restart. The ``limit2`` scenario uses the seeds of
``waterfall``, so the two see the same frames.

.. list-table:: Scenarios (``model/run.py cases`` and ``model/run.py calibrate``)
   :header-rows: 1
   :widths: 12 9 9 10 10 8 5 12 12 13

   * - Name
     - Eb/N0 (dB)
     - sigma
     - ``LLR_OFFSET``
     - ``LLR_GAIN``
     - Limit
     - N
     - Mean iterations, case file
     - Mean iterations, 2,000 frames
     - Failed, case file
   * - workload
     - 3.32
     - 0.5285
     - 0x1ca3
     - 0x0f23
     - 12
     - 12
     - 6.00
     - 6.03
     - 0.260
   * - peak
     - 2.00
     - 0.6153
     - 0x1522
     - 0x0d01
     - 12
     - 10
     - 12.00
     - 12.00
     - 1.000
   * - waterfall
     - 3.12
     - 0.5408
     - 0x1b59
     - 0x0ecb
     - 12
     - 10
     - 8.17
     - 8.54
     - 0.487
   * - floor
     - 9.00
     - 0.2748
     - 0x69e9
     - 0x1d1c
     - 12
     - 24
     - 0.04
     - 0.05
     - 0.000
   * - limit2
     - 3.12
     - 0.5408
     - 0x1b59
     - 0x0ecb
     - 2
     - 10
     - 2.00
     -
     - 0.975

In the peak scenario every frame of the case file and of the 2,000-frame
sample runs to 12 iterations and fails. In the floor scenario 99.0% of the
case file's frames (99.1% of 2,000) stop in pass 0 or 1.

Limits of the model
-------------------

The model does not cover the collector, the AXI4-Lite slave, the stream, the
memory BIST or the message store's timing. The schedule model follows the
pass timing of :doc:`specification` and not the RTL pipeline, and its slot
choices are one reasonable policy among several that the specification
allows. It assumes that the collector takes every report at once, so the
gap between frames is always two or four cycles, and it counts a noise word
rather than a sample pair, so a hold in the model lasts until a whole word
fits, where the design's generators hold one pair at a time.
