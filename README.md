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
channel. `runs/efe_partition_layout.png` shows the finished partition of run
record 25 (macros, grid and placement density) and
`runs/efe_partition_place.png` the placed one.

**Status.** Neither level is signed off. The RTL was changed after the freeze
at 0bdfa39, with the reasons in the commits: the decoder's schedule (28-cycle
passes, the last column forwarded; specification, "Schedule"), the report's
noise-status fields with the collector's ``REPORTS`` and ``NOISE`` registers,
and an AXI4-Lite divider that keeps dividing through both resets. The bench,
coverage and mutants pass on the new RTL at both levels.

- Partition: SIGNOFF FAIL in run record 25 (RTL of b98d346, flow of
  b36cf77, with a scripted ECO on the routed database). Timing, drop and
  electrical checks pass: setup +15.7 ps at SS, hold +1.1 ps at FF, IR drop
  0.51% and 0.53% against its 1.0% share (1.25% and 1.15% in record 22),
  no slew or clock slew miss, and the M6 straps and the tree's wide rule
  now meet the deck (DRC clean). It fails on one open clock net with its
  parasitics and four routing markers, all on two wide-rule nets of the
  decoder's tree after the routed ECO's detailed route, and on the
  frame-rate goal.
- Top: SIGNOFF FAIL in record 16, on the frozen RTL; it has not been rebuilt
  since. On views from the partition's tree stage, its tree stage now puts
  the partitions' latest register at 566 ps and the collector at 560 ps
  (970 ps in record 22), and the error log's rounds miss by 49 ps at
  placement (367 ps before). The tree stage still misses setup by 204 ps at
  ports that reach the band through the channels and hold by 228 ps at the
  AXI4-Lite ports; the global route after it ends with no overflow
  (record 23). The band floorplan (900 x 500 um) was chosen in record 17
  and its tree reworked in records 20 and 23.

The causes found in the reports are in the run records, and every open item,
with its figure, is in `signoff/pending`. The project's own checks were last
run in full on record 16's databases (records 16, 19 and 21).

**RTL freeze.** The RTL is frozen at commit 0bdfa39, with line and branch
coverage above 90% at both levels and coverage in CI. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit
message.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off: partition setup +15.7 ps (record 25); top -90.2 ps into the collector, flat -89 ps (record 16) | runs/25_partition_grid_and_eco.rst, runs/16_top_second_pass.rst | met by the partition |
| Scan shift clock | 100 MHz | sign-off in shift at SS: setup +5,737 ps (partition, record 15), met at the top (record 16) | runs/16_top_second_pass.rst | met for setup; hold below |
| Hold at FF | met | partition +1.1 ps after the routed ECO (record 25); top -11.1 ps at FF in func at one partition input, and in shift -30.9 ps at FF, -59.1 ps at SS at the AXI4-Lite inputs; flat -80 ps (record 16) | runs/25_partition_grid_and_eco.rst, runs/16_top_second_pass.rst | met by the partition |
| AXI4-Lite 1.0 ns, AXI4-Stream 450 ps | budgets | sign-off at the top: every port budget met in func and bist, a buffer at every switching port | runs/16_top_second_pass.rst | met |
| Insertion delay, skew | 600 ps, 100 ps | partition alone from its pin at SS: registers 242.9 to 277.4 ps, mean 259.7 ps, every sink within 56.4 ps (share 270 ps, about 60 ps; record 25's slow view); flat over both levels 743 ps, skew 297 ps (record 16) | `make clock-insertion`, runs/22_partition_rebuild.rst, runs/16_top_second_pass.rst | missed |
| Frame rate per partition | 768 cycles at a mean of at least 6.0 iterations | 788.47 cycles at the noise source, worst partition, 6.196 iterations; model 779.5 (best design judged, 768.6) | bench `test=workload`, doc/model.rst | missed |
| Idle standard-cell power | 15% of peak | 3.6% over the chip (15.3 of 421.7 mW at TT), gate-level activity of both final netlists of record 16 with their parasitics | `make idle-power`, runs/21_handoff_netlists.rst | met |
| SLVT share | 32% of cells | 9.6% of the whole design (partition 9.7%, top 8.0%), final databases | `make slvt-share`, runs/16_top_second_pass.rst | met |
| Static IR drop | 3% per rail at 1.25 x peak (1.0% partition, 1.4% top, at the peak) | partition 0.512% VDD, 0.534% VSS (record 25); top 3.62% VDD, 5.17% VSS (record 16); 5.66% and 8.01% over both levels at 1.25 x (record 19) | runs/25_partition_grid_and_eco.rst, runs/16_top_second_pass.rst, `make ir-drop` | missed |
| Partition utilization | 47%, 1.2:1 | 41.1% of the core, cells, taps and macros, routed database of record 25; outline 288 x 188 um (the rounding rule) | runs/22_partition_rebuild.rst | as the rule gives |
| Partition cells | 72,000 estimated (ceiling 144,000) | 76,208 synthesized, 81,749 routed (record 25) | runs/25_partition_grid_and_eco.rst | met |
| Top cells of its own | about 17,000 (ceiling 34,000) | 18,043 synthesized, 28,754 routed (612 hold buffers) at six partitions | runs/16_top_second_pass.rst | |
| Total placed cells | about 241,000 | 506,456 at six partitions (routed) | `make slvt-share` | far above the plan |
| Noise tail | Gaussian to 7 sigma | within 0.4% of the Gaussian tail at 7 sigma | `make model`, doc/model.rst | met |
| Testbench | passes at both levels | 12 of 12 runs pass; coverage 98.2% of lines, 96.3% of branches (top), 97.5% and 95.6% (partition); BIST passes on the routed partition netlist | `make signoff-function-top`, `make signoff-function-partition`, doc/verification.rst, runs/11_routed_partition.rst | met; coverage in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 20; partition 28 and 19 | the same runs | met |

The figures come from the run records named in the table: the partition's
from record 25 (RTL of b98d346, flow of b36cf77), the top's physical figures
from record 16 (RTL of 0bdfa39), the bench figures from record 25's sign-off run. The
frame rate misses 768 after the schedule redesign and two further designs
judged in the model (review case W1 in doc/design_review.rst): runs of frames
at the iteration limit fill the waiting slots.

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
| `make ci` | the test command: model checks, unit benches, `signoff` lock, design, bench, coverage and mutants at both levels, the partition through global placement with its floorplan and flow checks, and the early sign-off of both levels |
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

`.ci/run` installs what is missing and runs `make ci`. Its steps run in one
make run, each as soon as its input is built, and each leaves its exit status
in `build/ci/`. The top's function checks and the partition's flow through its
early run are the two long paths. Estimated from step times on three cores,
each takes about 11 minutes on 15 cores, or about 23 minutes if CI runs twice
as slowly as those measurements, as it did before the change (30 to 35
minutes). The whole run took 35 minutes on three cores (run record 24), and it
has not been timed on 15 cores since the change.
