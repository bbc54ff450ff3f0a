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

![placed partition](runs/efe_partition_place.png)

The picture is the placed partition (288 x 188 um): frame-buffer macros in
the two outer columns, message-store macros at the foot, the datapath band
between them, M5 and M6 straps of the grid.

**Status.** The RTL is frozen at commit 0bdfa39 (see below). The partition
has been taken once to GDS and through a full `signoff run` (run record 11):
routing, DRC, LVS, equivalence and the BIST simulation on the final netlist
passed, and setup, slew on the mode nets, IR drop and the RTL register match
failed. The flow has been changed for each of those and not yet run again to
routing. The top flow has been run through its clock tree only (record 12),
so the top has no routed database and no layout sign-off. The design is not
signed off. Every open item, with its figure, is in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 0bdfa39, with line and branch
coverage above 90% at both levels and coverage in CI. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit
message.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | routed partition, extracted: WNS -38.5 ps in func, -65.1 ps in bist, at the frame-buffer write data | runs/11_routed_partition.rst | missed by the partition; top not routed |
| Scan shift clock | 100 MHz | partition placed: WNS +5,831 ps | runs/09_rtl_path_fixes.rst | placement only |
| Hold at FF | met | routed partition: +6.8 ps | runs/11_routed_partition.rst | met by the partition; top not routed |
| AXI4-Lite 1.0 ns, AXI4-Stream 450 ps | budgets | top synthesized only | runs/06_early_signoff.rst | early checks only |
| Insertion delay, skew | 600 ps, 100 ps | partition tree 287 ps mean, 38 ps spread at SS (share 270 ps); top trial trunk about 650 ps | runs/10_clock_tree.rst, runs/12_top_clock_tree_trial.rst | missed |
| Frame rate per partition | 768 cycles | 866.1 cycles, worst partition (mean 795.5) | bench `test=workload`, 98f66f2 | missed, see below |
| Idle standard-cell power | 15% of peak | 3.6%, estimate on the partition after its tree | `make idle-power` | partition estimate only |
| SLVT share | 32% of cells | 4.5% (placed partition) | runs/09_rtl_path_fixes.rst | met so far |
| Static IR drop at 1.25 x peak | 3% per rail (0.5% partition, 1.9% top) | partition 1.46% VDD, 1.88% VSS | runs/11_routed_partition.rst | missed; top not run |
| Partition utilization | 47%, 1.2:1 | 37.7%, 288 x 188 um (the rounding rule) | doc/implementation.rst | as the rule gives |
| Partition cells | about 28,000 (ceiling 56,000) | 63,936 synthesized, 66,078 placed | runs/09_rtl_path_fixes.rst | far above the plan |
| Top cells of its own | about 17,000 (ceiling 34,000) | 18,906 at six partitions | `make top-synth` | |
| Total placed cells | about 241,000 | about 470,000 at six partitions (estimate) | doc/implementation.rst | far above the plan |
| Noise tail | Gaussian to 7 sigma | within 0.4% of the Gaussian tail at 7 sigma | `make model`, doc/model.rst | met |
| Testbench | passes at both levels | 12 of 12 runs pass; coverage 97.9% of lines, 95.8% of branches (top), 97.1% and 94.9% (partition); BIST passes on the routed partition netlist | `signoff run`, doc/verification.rst, runs/11_routed_partition.rst | met; coverage in CI |
| Mutants | 26 of 30, 14 of 20 in control | top 26 and 20; partition 25 and 19 | the same run | partition open |

The timing and size figures come from record 09 (commit 0bdfa39, the RTL
as it stands). The frame rate at the point where the reference model's mean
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
| `make final views` | the partition to GDS, with its LEF and a Liberty view for each corner |
| `make top-final` | the top to GDS, from the partition's views |
| `make own-checks` | the project's own checks: scan shift, four-state reset, clock insertion, flat timing, SLVT share, utilization, idle power |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` at each level, then the own checks; hours, outside CI |

`.ci/run` installs what is missing and runs `make ci`.
