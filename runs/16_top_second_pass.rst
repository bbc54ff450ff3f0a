Top: second pass with the fixes that record 15 found
====================================================

The top was built again from synthesis to GDS at commit ec4f429 (``make
top-final``, eight threads) with five changes that record 15's reports
called for. The partition was not rebuilt. Its synthesis script changed, so
the partition's synthesis was run again in a scratch folder: its netlist was
byte-identical with the one in the build folder, and ``make -t final views``
then marked the partition's stages as current. The partition's sign-off run
was repeated on the same layout and gave record 15's verdict and figures.

Changes
-------

- Synthesis: the RTL's ``(* keep *)`` wires in the collector's compare trees
  lose their attribute once ABC has mapped the logic. The constant bits of
  those trees had each become a ``BUFx2`` on one tie cell (175 buffers on
  ``_29064_``, 3.6 ns of slew). The top's netlist has 849 fewer cells
  (18,043), and its two tie cells drive 6 and 18 pins after the scan stitch.
- Floorplan: ``buffer_ports`` gives each of the 192 switching ports a
  ``BUFx2`` at the pin (record 15: 18 ports met logic directly).
- Grid: the core grid's M2 to M7 via stacks take a cut pitch of 78 nm. Their
  V6 cuts now stand 46 nm apart, where they stood 34 nm apart against the
  deck's 45 nm.
- Scan: the top's flops form the tail of each chain, behind the last
  partition, so partition 0's ``scan_in`` pins keep the synthesized
  netlist's connections. Four segments of 1,329 flops run from north to
  south through the collector column to the ``scan_out`` buffers.
- Constraints: in ``shift``, ``axil_clk_out`` is a clock generated from
  ``scan_clk`` at its port. Generated from the gate output, as in ``func``,
  it had no master through the open gate, and sign-off's timing run on the
  synthesized top had not ended after 16 minutes (it ends in 14 s now). In
  ``func`` and ``bist``, setup is not timed from ``scan_in`` or to
  ``scan_out``: the first build with the new chains left -360 ps at partition
  0's ``scan_in`` against the 600 ps functional budget, on a path that carries
  no data while ``scan_en`` is 0. Hold stays timed there.

Flow
----

.. list-table:: Top flow, record 14 against this run (SS, ps)
   :header-rows: 1

   * - Stage
     - WNS, record 14
     - Hold, record 14
     - WNS, record 16
     - Hold, record 16
     - Cells, record 16
   * - placement
     - -146.6
     - -9.2
     - -171.8
     - 5.8
     - 21,019
   * - clock tree and repair
     - -183.4
     - -179.9
     - -28.0
     - -43.1
     - 28,185
   * - global route and repair
     - -173.2
     - -174.4
     - +3.8
     - +10.0
     - 28,754
   * - final, extracted, func and bist at every corner
     - -58.0
     - -169.3
     - -33.6
     - -7.6
     - 28,754

Hold repair added 612 buffers (54 after the tree, 558 after the global
route), where record 14 added 6,308: most of those had served the top's own
flops at the chain heads and the scan inputs. Global routing ended with no
overflow and detailed routing with no violation. The threshold-swap ECO
undid its only round, since it lowered hold below -7.6 ps.

Sign-off
--------

PENDING
