Partition clock tree
====================

The first tree (``flow/stages/cts.tcl`` on the placed database of record 09,
``clock_tree_synthesis`` with SLVT ``BUFx4``/``BUFx8``/``BUFx12f`` and sink
clustering) reached the registers 509 ps after the clock edge at SS, against
the partition's share of 270 ps::

    clock clk slow registers: 11081 pins, latency 475.1 to 559.7 ps, mean 508.7, spread 84.6
    clock clk fast registers: 11081 pins, latency 252.8 to 367.5 ps, mean 302.2, spread 114.6
    stage 3_1_tree: wns -438.1 ps, tns -24847.2 ps, hold -598.0 ps, cells 68700

The clock path of a decoder register showed two causes. The architectural
gate ``u_gate_decoder.u_icg`` (``ICGx1_ASAP7_75t_R``) took 101 ps at 186 ps of
slew on its two tree buffers. Behind it, the gates that synthesis had added
(enable groups of eight flops and more, 17 nets) sat at the leaves of the
decoder's subtree, each with a subtree of its own, and the tree builder
matched every other branch to that depth with chains of up to seven
``delaybuf`` cells before and after the architectural gate. Hold repair on
that tree started from 3,758 failing endpoints (-129 ps) and was stopped.

Two changes followed. Synthesis adds no clock gates in the partition
(``clock_gate_min_flops`` 0), so the enable groups became feedback
multiplexers and one architectural gate stands on every path, as the plan
has it. The cts stage swaps the four architectural gates to
``ICGx4_ASAP7_75t_SL`` before the tree. The placement was rebuilt from
synthesis for the first change.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - First tree
     - This run
   * - Cells after synthesis and placement
     - 66,078
     - 73,291
   * - Placed WNS, ideal clocks (ps)
     - +18.0
     - -6.8
   * - Register latency, mean (ps)
     - 508.7
     - 287.1
   * - Register latency spread, SS / FF (ps)
     - 84.6 / 114.6
     - 38.3 / 29.8
   * - SRAM clock pins' lead over the registers' mean, SS / FF (ps)
     - 17.4 / -22.8
     - 35.3 / 16.8
   * - Hold endpoints before repair
     - 3,758
     - 1,404
   * - Cells after the tree, repair and hold buffers
     - not reached
     - 77,790
   * - WNS / hold after repair (ps)
     - not reached
     - +6.5 / +8.5

The latency counts from the clock edge at the port, and its first 45 to 52 ps
are the delay of the ``BUFx4`` driver that the constraints put on the port.
From the pin the registers' mean is about 237 ps, within the 270 ps share.

The SRAM clock pins hang on the memory gate alone. ``balance_macro_clocks``
moves a pin that is late against a lead of 50 ps over the registers' mean to
a new buffer one level up its branch, but never above its gate. The frame
buffers came within 23 to 58 ps ahead of the registers' mean. The register
files at the foot of the columns did not: ``u_rf_min`` moved three times and
ended at 305 ps, 18 ps after the latest register, because each new buffer was
placed halfway along the same long wire. The spread over all clock pins of
the partition is 74 ps at SS. Hold repair (10 ps margin, mode pins free, both
corners) inserted 1,781 hold buffers for 1,404 endpoints, far fewer than the
8,720 estimated for the SRAM inputs. The one SRAM input examined
(``u_ram_b0w`` ``addr_in[0]``) had 200 ps of hold slack at SS on this tree,
and the fast corner was not examined pin by pin.
