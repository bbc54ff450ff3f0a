Integration
===========

This chapter is for the team that places ``efe_top`` in a chip and writes the
host software. Ports and registers are in :doc:`interface`.

Clocks and resets
-----------------

``clk`` is the only functional clock input, at 1.0 GHz. The AXI4-Lite bridge
must clock its port registers from ``axil_clk_out``, which is the chip's
``axil_clk`` forwarded to the south edge, and not from its own copy of the
core clock. ``s_axil_phase`` gives the same phase as a level, for a bridge that
only samples it. ``scan_clk`` is used only in scan shift.

``rst_n`` may be asserted at any time and is synchronized inside. After it
rises, the first AXI4-Lite access is taken three ``axil_clk`` edges later.
``s_axil_aresetn`` belongs to the bridge and resets only the slave's
handshake, so a bridge reset does not stop a run.

Host sequence
-------------

A measurement at one signal-to-noise point:

1. Write ``CTRL`` = 0 (pause).
2. Write the six ``SEED`` registers of every partition, with different seeds
   in each partition, and ``LLR_OFFSET``, ``LLR_GAIN`` and ``ITER_LIMIT``.
3. Write ``CTRL`` = 3 (``START`` and ``RUN``). The partitions restart with the
   new settings, and the histograms, ``FRAMES`` and the log are cleared.
4. Drain the AXI4-Stream continuously. Each record is a failed frame, in
   frame order.
5. Read ``FRAMES`` and the histogram bins, LO word first, then HI.

``LLR_OFFSET`` and ``LLR_GAIN`` are 2/sigma^2 and 2/sigma in LLR steps with
eight fraction bits. The bit error rate is the sum of ``residual_errors`` over
the records divided by 1,536 times ``FRAMES``. Bins saturate, so the count of
error-free frames is ``FRAMES`` less the failed frames.

Back-pressure on the stream never loses a record. When the log is full for a
partition, that partition's reports wait and its decoder stops, so a host
that stops draining for long lowers the frame rate but not the result.

Memory BIST
-----------

Hold ``bist_mode`` at 1 and release ``rst_n``: every partition's engine starts
on its own, and ``bist_done`` rises after about 5,130 cycles with
``bist_fail`` showing the failing partitions. ``BIST_FAIL_LO`` and
``BIST_FAIL_HI`` give the failing macro of each partition. A later write of
``BIST_CTRL`` with ``START`` runs the engines again, with the backgrounds in
``BIST_CTRL.BACKGROUNDS``. The macros then hold test patterns, so a
``CTRL.START`` must follow before a functional run.

Scan
----

With ``test_mode`` and ``scan_en`` at 1, chain k runs from ``scan_in[k]``
through every partition in index order, then through a quarter of the top's
own flops, and ends at ``scan_out[k]``. The lengths and polarities of the
top's segments are in ``build/efe_top/scan_chains.csv``. The test pins cross
the partition boundary without registers.

Physical views
--------------

The partition is placed as a macro of 288 x 188 um, with every signal pin on
its south edge and its supply pins on M6. The north row of partitions is
placed in R0 and the south row in R180, so that every pin edge faces the
horizontal channel. Routing inside the partition uses M1 to M5.
