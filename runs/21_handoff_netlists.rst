Hand-off netlists: scan_out after reset and gate-level idle power
=================================================================

Two own checks of record 19 did not pass on the netlists. The four-state
simulation left ``scan_out`` unknown after reset, and the gate-level idle
power gave no figure. Both were fixed in the flow and the scripts, not in
the RTL. The partition netlist is record 16's throughout (``final.v`` md5
ccf50b59). All runs used one core and OpenROAD with one thread, except the
top's floorplan and global placement, which used three.

Scan chain tails
----------------

Every top chain ends in the top's own flops, and its last flop drives
``scan_out[k]`` in every mode. The stitch ended each chain where its
serpentine through the collector ended, which in record 16 and again in the
current RTL was mostly a flop without reset (``write_data``, ``write_base``,
``read_index``, ``first_report``, ``beat``). Such a flop stays unknown until
its first load, so ``scan_out`` was unknown for 66 cycles after reset on
record 16's netlists and for the whole run on the current RTL.

The stitch in ``flow/efe_top/scan.tcl`` now picks each tail first. With
``rst_n`` held low by case analysis, the reset synchronizer's stages are
cleared at once, and after each core edge every scan flop whose D input is
then constant and whose clock runs (no clock gate on its way whose enable is
not constant 1) is known. Its QN is held at that value for the next edge.
Four edges are taken (``scan_reset_cycles``), since the shortest reset lasts
two AXI4-Lite cycles. This finds 963 of the 6,183 top flops, among them the
reset's registered copies and the registers that they clear. Flops behind the
AXI4-Lite clock gate are left out, since its enable is the divider. Each
chain then ends on the nearest of these flops to its ``scan_out`` pin, taken
from anywhere in the collector, so chains differ in length by up to four
flops. A synchronizer's first stage is still never a tail. The case analysis
is removed before placement continues.

At global placement of the current RTL (band floorplan, die 900 x 500 um):

.. code-block:: text

   scan: chain 0 ends on u_command.cfg_wr\[5\]$_SDFF_PN0_, QN 1 in reset, 272.9 um from scan_out[0]
   scan: chain 1 ends on u_collector.u_stream_out.second$_SDFFE_PP0P_, QN 1 in reset, 317.6 um from scan_out[1]
   scan: chain 2 ends on u_collector.u_cycle.high\[15\]$_SDFFE_PP0P_, QN 1 in reset, 319.4 um from scan_out[2]
   scan: chain 3 ends on u_collector.u_cycle.high\[14\]$_SDFFE_PP0P_, QN 1 in reset, 320.1 um from scan_out[3]
   stage 2_1_global: wns -260.8 ps, tns -1895.5 ps, hold 2.7 ps, cells 20453, area 3715.7 um2, flops 6185

The ``scan_out`` pins are at x = 638 um on the south edge and the band
starts at y = 194 um, so no collector flop is nearer than about 230 um.

The four-state bench set the AXI4-Lite divider's power-up value through the
RTL name ``u_clock_gen.axil_divider``, which a netlist does not have.
``scripts/four_state.py`` now finds the divider's flop in the top netlist
(``u_clock_gen.axil_divider$_DFF_P_``), checks that its cell model holds its
state in ``IQN``, and passes that state to the bench as ``DIVIDER_QN``. The
netlist runs then take both power-up values, as the RTL runs do.

.. list-table:: Four-state on the netlists (Icarus, both divider values)
   :header-rows: 1

   * - Top netlist
     - Chain tails
     - Result
   * - global placement, stitch of main's head
     - three enable flops without reset, ``bist_start``
     - FAIL: ``scan_out`` unknown in 407 and 408 of 407 and 408 samples
   * - global placement, new stitch
     - four flops cleared by the reset
     - PASS: no unknown control output, every ``axil_clk_out`` period 2.0 ns

Both top netlists were synthesized from the current RTL and placed from one
floorplan. Each run took 26 to 29 minutes and 6.9 GB. The commands were:

.. code-block:: text

   BUILD_ROOT=build/stitch BLOCK=efe_top yosys -c flow/stages/synth.tcl
   BUILD_ROOT=build/stitch BLOCK=efe_top THREADS=3 openroad -threads 3 -exit -no_init flow/stages/floorplan.tcl
   BUILD_ROOT=build/stitch BLOCK=efe_top THREADS=3 openroad -threads 3 -exit -no_init flow/stages/global_place.tcl (see below)
   make build/checks/netlists/stitch__efe_top__2_1_global.v
   python3 scripts/four_state.py --out build/checks/four_state_stitched \
     --netlists build/efe_partition/final.v build/checks/netlists/stitch__efe_top__2_1_global.v
   four_state: PASS, ... divider flop u_clock_gen.axil_divider$_DFF_P_), 407 cycles after reset, no unknown
     control output, every axil_clk_out period 2.0 ns (divider from 0); 408 cycles after reset, ... (divider from 1)
   python3 scripts/four_state.py --out build/checks/four_state_old_stitch \
     --netlists build/efe_partition/final.v build/checks/netlists/stitch_old__efe_top__2_1_global.v
   four_state: FAIL, ...: 407 unknown samples in 407 cycles after reset, 0 axil_clk_out periods not 2.0 ns,
     first scan_out = xx1x at 16.0 ns (divider from 0); unknown: scan_out in 407 samples, last at 422.0 ns | ...

The current top RTL reads report bits of the partition that record 16's
partition views give no timing arc, so ``check_constrained`` in the global
placement stage stops on 156 endpoints (``u_collector.data_q``). For these
two trial placements the stage was run with that check reporting only. The
same 156 (157 before placement) appear with the stitch of main's head, so
they are not caused by the new stitch. They go away with partition views of
the current RTL.

Idle-to-peak power at gate level
--------------------------------

Two faults stopped the gate-level figure. The SAIF rewrite in
``scripts/gate_power.py`` dropped every line with ``$`` in its name, which
also took the ``INSTANCE`` lines of all flops (``..._DFF_P_``), so the file's
scopes no longer matched and OpenSTA stopped on it. With those lines kept,
OpenSTA read the file but annotated only 30% of the partition's pins.
Verilator traces no name that begins with an underscore, so Yosys's own
cells and nets (``_066272_``, ``_001551_``) are missing from the file.
Verilator also gives only some cells a scope of their own. A second top scope
(``efe_tb_pkg``) after the bench's stopped the reader too.

The script now writes a SAIF of its own for each window. Every cell pin of
both netlists gets the activity of its net, taken from the enclosing scope's
nets and from the pins of any traced cell on that net. A flop's QN takes the
flop's state ``IQN``. The duration is the window's, and only the bench's
scope is written. Flop and clock gate outputs and SRAM read data are then all
annotated, 60.5% of the partition's cell pins and 85.3% of the top's in
all. OpenSTA propagates activity through the remaining combinational pins
from their inputs. The check fails unless 99% of register outputs are
annotated.

What was read:

- netlists: record 16's ``final.v`` of both levels, simulated by the flat
  netlist bench (``build/checks/netlist_flat/obj/bench``, built in record 19
  from the testbench of commit 98f66f2, every partition copy inlined);
- windows: ``test=idle`` from 6,488 to 10,496 ns (run paused, AXI4-Lite
  polling) and ``test=peak`` from 1,080 to 6,346 ns;
- power: OpenSTA in OpenROAD, record 16's ``final.odb`` of each level with
  the flow's extraction ``final.typical.spef``, the typical corner, the func
  SDC, one session a level;
- result: standard cells only (total less Macro and Pad), each partition
  copy under its own scope.

.. list-table:: Standard-cell power, typical corner (mW)
   :header-rows: 1

   * - Window
     - Top
     - Each partition
     - Chip
   * - idle
     - 5.75 (clock 3.81)
     - 1.58 to 1.59 (clock 0.96)
     - 15.26
   * - peak
     - 5.69 (clock 3.80)
     - 69.24 to 69.43 (clock 19.21)
     - 421.70

.. code-block:: text

   THREADS=1 python3 scripts/gate_power.py --bench build/checks/netlist_flat/obj/bench --out build/checks/gate_power_gl
   gate_power: PASS, idle 15.3 mW over peak 421.7 mW = 3.6% over the chip (top and 6 partitions, macros left out);
     limit 15%; ...; 100.0% of register outputs at least from the SAIF

The run took 53 minutes, of which 32 were simulation. The 3.6% against the
15% target agrees with the 3.4% of record 16, which mapped RTL activity onto
the registers. ``make idle-power-fails`` gives the peak window as the idle one
and was run on copies of the peak run's log and SAIF (``--reuse``), so the
ratio is 100.0% and the check fails:

.. code-block:: text

   make idle-power-fails GATE_POWER_ARGS="--bench build/checks/netlist_flat/obj/bench --reuse"
   gate_power: FAIL, idle 421.7 mW over peak 421.7 mW = 100.0% over the chip (top and 6 partitions, macros
     left out); limit 15%; gate-level activity of test=peak (1080 to 6346 ns) and test=peak (1080 to 6346 ns) ...
   idle-power-fails: PASS, the busy window was caught

Not run or open
---------------

The new stitch has been taken only to global placement, on the current RTL
with record 16's partition views. The final netlists of record 16 still end
their chains on flops without reset and fail the four-state check, and the
top must be rebuilt for a final netlist that passes. Four-state was not run
again on record 16's final netlists. The flat netlist bench was not rebuilt,
since the current testbench checks ``REPORTS`` and ``NOISE``, which record
16's netlists do not have, and a rebuild takes about two hours on one core.
The power figures rest on propagated activity for 39.5% of the partition's
pins and on the SRAMs' behavioural models.
The scan shift check was started on the new stitch (``scripts/scan_shift.py``
with ``build/stitch/efe_top/scan_chains.csv``, whose chain 0 is now an even
1,546 flops) and stopped unrun at its one-hour limit for the Verilator build
on one core, so the new chains have not been shifted. The reset query holds
``test_mode``, ``scan_en`` and ``bist_mode`` at 0, as the func constraints do.
