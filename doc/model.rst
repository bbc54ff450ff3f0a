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
   * - ``python3 model/run.py schedule [--frames N]``
     - noise-source rate and hold cycles by cause of both decoder schedules at every word phase, at the workload point and at the window's mean plus two standard deviations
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
     - At every word phase the decoder never reads and writes one bank in the same cycle, a partner slot is always found, the write buffer never holds more than three words, and the noise source never waits for a bank port except while words held back by a wait for a slot drain.
     - two-word write buffer; a 28-cycle pass without the forwarded column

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
it failed, as the report register requires. The noise source completes a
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
3.32 dB (mean 6.03 iterations, 3.74 standard deviation, 23.0% at the limit)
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

Channel LLR scaling
-------------------

The scenarios use an LLR step of 0.25, so ``LLR_OFFSET`` = 256 x 8 / sigma^2
and ``LLR_GAIN`` = 256 x 8 / sigma, rounded, with sigma^2 = 1 / (2 R Eb/N0)
and R = 5/6. The step decodes as well as any finer one tried, and better than
coarser ones. Positive LLRs beyond 7.75 are clamped, which costs nothing
measurable because only the small and negative LLRs carry doubt.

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
