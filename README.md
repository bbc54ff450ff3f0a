# Aubagne-EFE

Aubagne-EFE is an LDPC error-floor emulator in ASAP7 at 1.0 GHz. Each
partition generates Gaussian channel noise for the all-zero codeword with a
Box-Muller unit, turns it into 6-bit channel LLRs, and decodes frames of
1,536 bits (rate 5/6, 4 x 24 circulants of 64) with a layered normalized
min-sum decoder of 64 check-node units. A collector at the top counts every
frame in two histograms and streams a record of each failed frame to the host
in frame order. The host runs the chip over AXI4-Lite and receives records
over AXI4-Stream. The partition is hardened once and placed `NUM_PARTITIONS`
times (6) around the collector.

![routed top](runs/efe_top_layout.png)

The picture is the routed top (1000 x 400 um, run record 16): six partitions
(288 x 188 um each) in two rows of three, the north row R0 and the south row
R180, the collector's logic in the column between the second and third
columns, M7 straps over the die and the clock trunk along the horizontal
channel. `runs/efe_partition_layout.png` shows M4 to M6 of the routed
partition (run records 13 and 15) and `runs/efe_partition_place.png` the placed one.

**Status.** Neither level is signed off. The last finished databases are
those of run record 16 (the RTL frozen at 0bdfa39). Since then the RTL was
changed, with the reasons in the commits: the decoder's schedule (28-cycle
passes, the last column forwarded; specification, "Schedule"), the report's
noise-status fields with the collector's ``REPORTS`` and ``NOISE`` registers,
and an AXI4-Lite divider that keeps dividing through both resets. The bench,
coverage and mutants pass on the new RTL at both levels; the top's mutants
reach 26 of 30 with the tail scenario's fifth planted sample and the
unbiased scenario in ``test=floor``. The top's
floorplan is now the central band (900 x 500 um, record 17) and the
partition's flow repairs slew and hold after the global route (record 18);
neither has been taken to GDS yet. The hand-off analyses are in record 19, and the four-state and idle power checks on the netlists in record 21.

- Partition: SIGNOFF OPEN, every failed item listed, unchanged since record
  15. It passes routing, DRC, LVS, equivalence, the RTL match, crossings,
  gate-level simulation with BIST on the final netlist and setup (+10.5 ps at
  SS); it misses hold by 1.8 ps at one scan input, slew at 678 pins, clock
  slew at one pin, IR drop (0.91% and 1.24% against 0.5%), the mutant bar and
  the frame-rate goal.
- Top: SIGNOFF FAIL in record 16. Equiv, rtl and DRC passed every item but
  their pending rows, which are now removed. Crossings failed on the scan
  inputs, which outside shift are no longer timed for setup and so count as
  asynchronous; they are now listed as static, and crossings and equiv then
  passed in a run of those two checks alone. The top passes DRC (no V6
  spacing marker; 73,263 in record 15), LVS, routing, the grid, the port
  buffers and budgets, gate-level simulation with BIST on its final netlist
  (the partitions as RTL there) and power. It misses setup by 90 ps into the
  collector from the western partitions, hold by 11 ps at FF at one partition
  input and by 59 ps in shift at the AXI4-Lite inputs, slew at 225 pins,
  clock slew at 7 pins and IR drop (3.6% and 5.2% against 1.9%).

The causes found in the reports, each with the fix for the next pass, are in
`runs/16_top_second_pass.rst`. The project's own checks (record 16): scan
shift, four-state, SLVT share, utilization and idle power pass; flat timing
and clock insertion fail. Every open item, with its figure, is in
`signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 0bdfa39, with line and branch
coverage above 90% at both levels and coverage in CI. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit
message.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off: partition setup +10.5 ps; top -90.2 ps into the collector (bist_fail from partition 3); flat -89 ps | runs/16_top_second_pass.rst | met by the partition |
| Scan shift clock | 100 MHz | sign-off in shift at SS: setup +5,737 ps (partition, record 15), met at the top (record 16) | runs/16_top_second_pass.rst | met for setup; hold below |
| Hold at FF | met | partition -1.8 ps at one scan input; top -11.1 ps at FF in func at one partition input, and in shift -30.9 ps at FF, -59.1 ps at SS at the AXI4-Lite inputs; flat -80 ps | runs/16_top_second_pass.rst | missed |
| AXI4-Lite 1.0 ns, AXI4-Stream 450 ps | budgets | sign-off at the top: every port budget met in func and bist, a buffer at every switching port | runs/16_top_second_pass.rst | met |
| Insertion delay, skew | 600 ps, 100 ps | partition alone: 338 ps at SS, skew 108 ps (share 270 ps); top alone: 503 ps, skew 57 ps; flat 743 ps, skew 297 ps | `make clock-insertion`, runs/16_top_second_pass.rst | missed |
| Frame rate per partition | 768 cycles at a mean of at least 6.0 iterations | 788.47 cycles at the noise source, worst partition, 6.196 iterations; model 779.5 (best design judged, 768.6) | bench `test=workload`, doc/model.rst | missed |
| Idle standard-cell power | 15% of peak | 3.6% over the chip (15.3 of 421.7 mW at TT), gate-level activity of both final netlists of record 16 with their parasitics | `make idle-power`, runs/21_handoff_netlists.rst | met |
| SLVT share | 32% of cells | 9.6% of the whole design (partition 9.7%, top 8.0%), final databases | `make slvt-share`, runs/16_top_second_pass.rst | met |
| Static IR drop at 1.25 x peak | 3% per rail (0.5% partition, 1.9% top) | partition 0.91% VDD, 1.24% VSS; top 3.62% VDD, 5.17% VSS | runs/15_make_signoff.rst, runs/16_top_second_pass.rst | missed |
| Partition utilization | 47%, 1.2:1 | 40.7% of the core, cells, taps and macros, final database; outline 288 x 188 um (the rounding rule) | `make utilization` | as the rule gives |
| Partition cells | about 28,000 (ceiling 56,000) | 72,355 synthesized, 79,617 routed | runs/13_partition_full_pass.rst | far above the plan |
| Top cells of its own | about 17,000 (ceiling 34,000) | 18,043 synthesized, 28,754 routed (612 hold buffers) at six partitions | runs/16_top_second_pass.rst | |
| Total placed cells | about 241,000 | 506,456 at six partitions (routed) | `make slvt-share` | far above the plan |
| Noise tail | Gaussian to 7 sigma | within 0.4% of the Gaussian tail at 7 sigma | `make model`, doc/model.rst | met |
| Testbench | passes at both levels | 12 of 12 runs pass; coverage 98.2% of lines, 96.3% of branches (top), 97.5% and 95.6% (partition); BIST passes on the routed partition netlist | `make signoff-function-top`, `make signoff-function-partition`, doc/verification.rst, runs/11_routed_partition.rst | met; coverage in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 20; partition 28 and 19 | the same runs | met |

The frame rate at the point where the reference model's mean
is six iterations misses 768: about 800 cycles a frame in the model's
long-run schedule and 866 for the slowest partition in the bench's 64-frame
run (review case S7 in doc/design_review.rst). The stop pass and the quarter
of frames that run to the iteration limit keep the decoder 98% busy, so the
frame queue fills.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench, macro simulation models |
| `model/` | bit-exact reference model and its checks (Python, numpy) |
| `tests/cases/` | expected results written by the model |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: common library, stage scripts, per-block setup, floorplan, grid, clock and ECO files |
| `scripts/` | table generator, floorplan check, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `designs/` | design files for sign-off |
| `doc/` | specification, interface, implementation, model, verification, design review (reStructuredText) |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. It also uses Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 with numpy, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7` (read in place, never copied).

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model checks, `signoff` lock, design, bench and mutants at both levels, the partition through global placement with its floorplan and flow checks, and the early sign-off of both levels |
| `make model` | the reference model's checks with their self-test |
| `make cases` | rewrites `tests/cases/` from the model |
| `make place timing` | the partition through detailed placement and its timing by mode |
| `make top-synth` | the top with the partition as a black box |
| `make early` | `signoff run --early` at both levels |
| `make layout-image` | the placed partition's picture |
| `make final partition-views` | the partition to GDS, with its LEF and a Liberty view for each corner |
| `make views` | the hand-off views of both finished levels in `build/handoff/` (GDS, LEF, Liberty by corner, netlists with and without physical cells, SPEF by corner, SDC by mode) |
| `make top-final` | the top to GDS, from the partition's views |
| `make final-image`, `make top-image` | the pictures of the routed partition and top in `runs/` |
| `make own-checks` | the project's own checks: scan shift and four-state reset on the final netlists, clock insertion, flat timing, SLVT share, utilization, idle power from gate-level activity, IR drop at 1.25 x peak, BIST on the final netlists |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` at each level, then the own checks; hours, outside CI |

`.ci/run` installs what is missing and runs `make ci`.
