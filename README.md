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

The picture is the routed top of run record 26 (900 x 500 um): six
partitions (288 x 188 um each) in two rows of three, the north row R0 and the
south row R180, the collector's logic in the band between the rows, the M7
straps as outlines and the clock trunk along the band (the M9 straps and bump
pads are left out). `runs/efe_partition_layout.png` shows the finished
partition of run record 25 (macros, grid and placement density) and
`runs/efe_partition_place.png` the placed one.

**Status.** Neither level is signed off. The RTL was changed after the freeze
at 0bdfa39, with the reasons in the commits: the decoder's schedule (28-cycle
passes, the last column forwarded; specification, "Schedule"), the report's
noise-status fields with the collector's ``REPORTS`` and ``NOISE`` registers,
and an AXI4-Lite divider that keeps dividing through both resets. The bench,
coverage and mutants pass on the new RTL at both levels.

- Partition: SIGNOFF OPEN in run record 27 (RTL of b98d346, flow of
  a3d238c). Every check passes: setup +18.7 ps at SS, hold +2.6 ps at FF,
  IR drop 0.51% and 0.54% against its 1.0% share, no slew, clock or
  electrical miss, no open, no routing or DRC marker, mutants 28 of 30. The
  one open item is the frame-rate goal (788.47 cycles against 768).
- Top: routed and finished in run record 26 on record 25's partition views
  (flow of 1c71582, band floorplan of 900 x 500 um), with a sign-off run
  without DRC: SIGNOFF FAIL. Setup misses by 53.2 ps at SS (11 endpoints,
  ``m_axis_tready`` to a clock gate's enable), hold by 59.5 ps at FF in
  func (partition outputs into the collector) and by 98.8 ps at SS in shift
  (AXI4-Lite inputs), 10 pins miss the slew limit, and the AXI4-Lite clock
  misses its slew and port skew limits. Its full sign-off run with the
  partition of record 27 (record 28) also misses the top's 1.4% drop share
  (1.82% and 2.16% with the partitions' current) and finds the partition's
  abstract in the top's database older than record 27's. LVS, equivalence,
  gate-level simulation, mutants, routing and DRC pass. That run ends
  SIGNOFF FAIL on macros and ir, open on slack, clocks, electrical, levels
  and goals.

Every open item, with its figure and cause, is in `signoff/pending`, and the
causes found in the reports are in the run records. The project's own checks
ran on the final netlists of records 26 and 27 (record 28).

Since release 1.0 the top's flow carries the fixes of run record 29: a grid
designed from its drop by level (1.24% and 1.35% at the partitions' pins in
`make top-ir-levels`, against 1.82% and 2.15% on the old grid), a
minimum-width trunk so that the global route's estimate and sign-off's
extraction agree (the collector's FF hold misses came from that gap), a
repeated branch to the AXI4-Lite gate, and hold repair in `shift` with one
corner loaded. The top has not yet been routed or signed off with them, so
every top figure below is still that of records 26 and 28.

**RTL freeze.** The RTL is frozen at commit 0bdfa39, with line and branch
coverage above 90% at both levels and coverage in CI. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit
message.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off: partition setup +18.7 ps (record 27); top -53.2 ps at 11 endpoints (record 26); flat over both final netlists -51.9 ps at SS in func and bist (13 endpoints; record 28) | runs/27_partition_full_route_eco.rst, runs/26_top_route.rst, `make flat-timing` | met by the partition |
| Scan shift clock | 100 MHz | sign-off in shift at SS: setup +5,668 ps (partition, record 27), met at the top (record 26) | the same records | met for setup; hold below |
| Hold at FF | met | partition +2.6 ps (record 27); top -59.5 ps in func at FF, -98.8 ps in shift at SS at the AXI4-Lite inputs (record 26); flat over both final netlists -71.3 ps at FF and -48.4 ps at SS in every mode (162 and 111 endpoints; record 28) | runs/27_partition_full_route_eco.rst, runs/26_top_route.rst | met by the partition |
| AXI4-Lite 1.0 ns, AXI4-Stream 450 ps | budgets | AXI4-Lite timed against `axil_clk_out` at its pin; `m_axis_tready` misses setup by 53.2 ps and `bist_fail[0]` its output budget by 17.8 ps at SS (record 26) | runs/26_top_route.rst | missed at two ports |
| Insertion delay, skew | 600 ps, 100 ps | partition alone at SS: registers 241.5 to 274.9 ps from its pin, mean 258.9 ps (record 27's slow view), skew 59 ps; top alone 729 ps at SS with 367 ps of skew, set by the AXI4-Lite clock's registers (record 26); flat over both levels 729 ps at SS and 367, 315 and 291 ps of skew at SS, TT and FF, set by the top's registers (record 28) | `make clock-insertion` | missed |
| Frame rate per partition | 768 cycles at a mean of at least 6.0 iterations | 788.47 cycles at the noise source, worst partition, 6.196 iterations; model 779.5 (best design judged, 768.6) | bench `test=workload`, doc/model.rst | missed |
| Idle standard-cell power | 15% of peak | 4.5% over the chip (17.9 of 393.5 mW of standard cells at TT), from gate-level activity of the final netlists of records 26 and 27 with sign-off's TT parasitics; the SRAMs' read data come from their behavioural models, so the figure is an estimate there | `make idle-power` (record 28) | met |
| SLVT share | 32% of cells | 6.8% of the whole design (partition 6.6%, top 10.5%), final databases of records 26 and 27 | `make slvt-share` | met |
| Static IR drop | 3% per rail at 1.25 x peak (1.0% partition, 1.4% top, at the peak) | at the peak, sign-off: partition 0.511% VDD, 0.536% VSS (record 27), top 1.82% VDD and 2.16% VSS with the partitions' current (record 28's sign-off run; 0.58% and 0.60% of its own cells alone in record 26); at 1.25 x peak over both levels 2.91% VDD and 3.37% VSS (partition 0.64% and 0.67%, top 2.27% and 2.70%; SRAMs estimated); the top's redesigned grid reads 1.24% and 1.35% on its floorplan with the partitions' current (record 29, not yet signed off) | runs/27_partition_full_route_eco.rst, runs/28_handoff_and_release.rst, runs/29_top_grid_and_clock_trial.rst, `make ir-drop`, `make top-ir-levels` | met by the partition; the top and VSS over both levels missed |
| Partition utilization | 47%, 1.2:1 | 41.1% of the core, cells, taps and macros, routed database of record 27; outline 288 x 188 um (the rounding rule) | `make utilization` | as the rule gives |
| Partition cells | 72,000 estimated (ceiling 144,000) | 76,208 synthesized, 82,058 routed (record 27) | runs/27_partition_full_route_eco.rst | met |
| Top cells of its own | about 17,000 (ceiling 34,000) | 19,708 synthesized, 28,374 routed at six partitions (record 26) | runs/26_top_route.rst | met |
| Total placed cells | about 241,000 | 520,722 at six partitions (routed) | `make slvt-share` | far above the plan |
| Noise tail | Gaussian to 7 sigma | within 0.4% of the Gaussian tail at 7 sigma | `make model`, doc/model.rst | met |
| Testbench | passes at both levels | 12 of 12 runs pass; coverage 98.2% of lines, 96.3% of branches (top), 97.5% and 95.6% (partition); BIST with all four backgrounds passes on the final netlists of both levels at 1.0 GHz, and one stuck-at fault in one macro sets exactly its `BIST_FAIL` bit; scan shift and four-state reset pass on the same netlists | `make signoff-function-top`, `make signoff-function-partition`, `make bist-netlist scan-shift four-state`, doc/verification.rst | met |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 20 (record 26); partition 28 and 19 (record 27) | the same runs | met |

The figures come from the run records named in the table: the partition's
from record 27 (RTL of b98d346, flow of a3d238c), the top's from record 26
(flow of 1c71582, on record 25's partition views), the own checks' from
record 28, which ran them on the final netlists and databases of both. The
frame rate misses 768 after the schedule redesign and two further designs
judged in the model (review case W1 in doc/design_review.rst): runs of frames
at the iteration limit fill the waiting slots.

## Release 1.0

The tag `v1.0` marks the commit that carries the figures above. The design is
not signed off at release 1.0: the partition's sign-off is OPEN on the frame
rate alone, and the top misses setup, hold, slew and the AXI4-Lite clock's
limits (`signoff/pending` gives each with its figure and cause). The release
goes on from the best routed databases, those of records 26 and 27.

The figures were not made by one `make signoff` from a clean checkout. The
partition was rebuilt from its global route (record 27) and the top from its
floorplan (record 26) through the same make targets, on views of record 25's
partition, and the sign-off and own checks ran on those databases (record
28). `signoff run --release` at the partition ends SIGNOFF FAIL on the frame-rate
goal alone, with every figure equal to the record (record 28); the top's
release run, which must follow its recorded run, did not fit the run's time.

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
| `make top-ir-levels` | the share of each level of the top's grid in the static drop at the partitions' pins, on the floorplan (about 20 minutes at one thread) |
| `make final-image`, `make top-image` | the pictures of the routed partition and top in `runs/` |
| `make own-checks` | the project's own checks: scan shift and four-state reset on the final netlists, clock insertion, flat timing, SLVT share, utilization, idle power from gate-level activity, IR drop at 1.25 x peak, BIST on the final netlists |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` at each level, then the own checks; hours, outside CI |

`.ci/run` installs what is missing and runs `make ci`. Its steps run in one
make run, each as soon as its input is built, and each leaves its exit status
in `build/ci/`. The top's function checks and the partition's flow through its
early run are the two long paths. On an idle 15-core machine the whole run took
12.2 minutes on a clean clone of commit e398b4f, and 57 minutes at a lowered
priority beside the sign-off runs of record 28, where all 11 steps passed.
