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

The picture is the routed top of run record 36 (900 x 500 um): six
partitions (288 x 188 um each) in two rows of three, the north row R0 and the
south row R180, the collector's logic in the band between the rows, the M7
straps as outlines (every 2.5 um over the partitions, which makes them read
solid) and the clock trunk along the band (the M9 straps and bump pads are
left out). `runs/efe_partition_layout.png` shows the finished partition of
run record 25 (macros, grid and placement density) and
`runs/efe_partition_place.png` the placed one.

**Status.** Neither level is signed off. The RTL was changed after the freeze
at 0bdfa39, with the reasons in the commits: the decoder's schedule (28-cycle
passes, the last column forwarded; specification, "Schedule"), the report's
noise-status fields with the collector's ``REPORTS`` and ``NOISE`` registers,
an AXI4-Lite divider that keeps dividing through both resets, (361b481) an
AXI4-Lite slave whose handshake only ``s_axil_aresetn`` resets, so that the
bridge runs through a core reset, and (188414f) the ports' copy of the core
reset taken from the synchronizer's second register. The bench, coverage and
mutants pass on that RTL at both levels. Run record 36 laid the top out from
synthesis on that RTL (flow of 19c4851) and signed it off once: SIGNOFF FAIL
on the clock slew at one register, ``u_axil_slave.write_data[7]``, 197.3 ps
at TT against 60 ps, which the routed ECO's clock step left 134 um from the
leaf buffer that it moved to the centroid of its six registers. Every slack
item passes (setup +21.0 ps at SS, hold +3.2 ps at FF), and so do the
crossings on the synchronizer's mend. The routing check fails as well, on
the one marker that the routed ECO's last detailed route left (M3 spacing
between VSS and a signal net). DRC, LVS, electrical, power and IR drop pass,
the last two with the partitions' current (644.9 mW at TT; drop 1.24% on VDD
and 1.35% on VSS against 1.4%), and the AXI4-Lite port skew is 93.6 ps at SS
against 100 ps.

- Partition: SIGNOFF OPEN in run record 27 (RTL of b98d346, flow of
  a3d238c), and again on the same layout in record 36's build folder with
  the bench of db0c572. Every check passes: setup +18.7 ps at SS, hold
  +2.6 ps at FF, IR drop 0.51% and 0.54% against its 1.0% share, no slew,
  clock or electrical miss, no open, no routing or DRC marker, mutants 28 of
  30. The one open item is the frame-rate goal (788.47 cycles against 768).
- Top: routed and finished in run records 29 to 36 on record 27's partition
  views (band floorplan of 900 x 500 um), with the grid designed from its
  drop by level, a minimum-width trunk, a repeated branch to the AXI4-Lite
  gate, a tree stage that balances the collector's register groups
  (08ad6c9), and a routed ECO of one corner a session that moves far clock
  leaves to their registers, evens the AXI4-Lite gate's branches and takes
  the tap along the collector's delay cells nearest the collector's mean
  (e202004), delays the clock of any collector register that misses setup
  (597ba0b; nothing to do on record 36), and repairs hold in two rounds
  (19c4851). Record 33's sign-off (RTL before 361b481) ended SIGNOFF OPEN
  with 27 checks passed; record 35's (RTL of 361b481) SIGNOFF FAIL on the
  crossing and three paths; record 36's (RTL of 188414f) SIGNOFF FAIL
  with 25 checks passed, failed clocks and routing, open levels and goals.
  See "Release 1.0" below for the verdict of each run.

Run record 37 laid the top out again from its tree stage on the same RTL and
views, with the flow of 1b174b3: the tree stage splits a synthesized clock
gate whose registers' extent a few registers apart pull away from the rest
(1b174b3), the routed ECO's clock step splits a clock leaf whose registers
stand over 50 um from their centroid (1fd7340), and the hold fix removes a
supply via stack that the last detailed route leaves a marker beside, where
its rail keeps another stack (1fd7340, eeb3258). It ran from the placed
database through both rounds of the routed ECO and the finish's threshold
swap: every full route ended with no marker, the worst register clock slew
on the clock step's extraction is 50.0 ps at TT, the AXI4-Lite registers
stand at 566.0 to 644.2 ps at SS on the balance step's extraction (554.7 to
709.5 ps in record 36) and hold at FF at +5.0 ps, but setup at SS ends at
-15.3 ps on the flow's extraction, where record 36 ended at +18.6 ps (the
balance step found the synthesized gate `_30873_`'s enable among the misses,
with no room to delay its clock; the final worst path was not read). The
top's sign-off, the own checks and the layout picture have not run on that
layout, so the figures below and the picture are record 36's.

The items that sign-off leaves open by design, with their figures and
causes, are in `signoff/pending`. Record 36's two failed checks are not
listed there, since record 37's layout is made to clear them and has not
been signed off, and a pending row under which nothing fails is itself a
sign-off failure. The project's own checks ran on the
final databases and netlists of records 27 and 36 (record 36): scan shift,
four-state reset, flat timing (at worst setup +3 ps at SS and hold +3 ps
at FF), SLVT share and utilization pass; clock insertion fails at 729 ps at
SS with 200, 144 and 133 ps of skew over both levels at SS, TT and FF, set by
the far AXI4-Lite register above (662 ps and 241, 198 and 187 ps in record
33; 725 ps and 197, 117 and 100 ps in record 35). Idle power, IR drop at
1.25 x peak and BIST on the final netlists were not run to the end on record
36's layout (the idle-power run was stopped while it built its model); their
figures in the table are record 33's.

**RTL freeze.** The RTL is frozen at commit 0bdfa39, with line and branch
coverage above 90% at both levels and coverage in CI. A later RTL change
needs a reason from a report, a review or a failing test, given in its commit
message.

## Targets

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 1.0 GHz | sign-off: partition setup +18.7 ps (record 27); top +21.0 ps at SS in func and bist (record 36, RTL of 188414f; -29.6 ps in record 35 and +11.0 ps in record 33 on earlier RTL); flat over both final netlists +3 ps at SS in func and bist (record 36; -22 ps in record 35) | runs/27_partition_full_route_eco.rst, runs/36_top_relayout_reset_sync.rst, `make flat-timing` | met (sign-off) |
| Scan shift clock | 100 MHz | sign-off in shift at SS: setup +5,668 ps (partition, record 27) and +495.9 ps (top, record 36), each its reset recovery, the worst shift item | the same records | met |
| Hold at FF | met | sign-off: partition +2.6 ps (record 27); top +3.2 ps at FF, +14.7 ps at TT and +26.2 ps at SS in every mode (record 36, after the routed ECO's second hold round; -0.8 ps at FF in record 35); flat over both final netlists +3 ps at FF in func and bist, +7 ps in shift (record 36; -1 ps in record 35) | runs/27_partition_full_route_eco.rst, runs/36_top_relayout_reset_sync.rst, `make flat-timing` | met (sign-off) |
| AXI4-Lite 1.0 ns, AXI4-Stream 450 ps | budgets | AXI4-Lite timed against `axil_clk_out` at its pin in every mode, the stream against the mean arrival of `clk`; every port path met in sign-off (record 36; `m_axis_tvalid` missed by 11.3 ps at SS in record 35) | runs/36_top_relayout_reset_sync.rst | met |
| Insertion delay, skew | 600 ps, 100 ps | partition alone at SS: registers 241.5 to 274.9 ps from its pin, mean 258.9 ps (record 27's slow view), skew 59 ps; flat over both levels 729 ps at SS and 200, 144 and 133 ps of skew at SS, TT and FF (record 36, latest `u_axil_slave.write_data[7]`, 134 um from its clock leaf), 725 ps and 197, 117, 100 ps (record 35, latest an AXI4-Lite register behind the late gate), 662 ps and 241, 198, 187 ps (record 33, latest `u_axil_slave.write_data[27]`, earliest `u_command.cfg_wr[2]`; 800 ps and 395, 323, 286 ps in record 31); every port skew met in sign-off, the AXI4-Lite clock's 38.8 ps at SS against 100 ps (record 33) and 47.6 ps (record 35), and 93.6 ps (record 36); the clock slew at `u_axil_slave.write_data[7]` 197.3 ps at TT against 60 ps (record 36, sign-off's one clock miss); a trial that balanced every group at SS left 614 ps and 100 ps at SS and 143 ps of skew at FF (record 32) | `make clock-insertion`, runs/36_top_relayout_reset_sync.rst, runs/35_top_register_groups.rst, runs/33_top_axil_balance_signoff.rst, runs/32_top_axil_clock_balance.rst | missed |
| Frame rate per partition | 768 cycles at a mean of at least 6.0 iterations | 788.47 cycles at the noise source, worst partition, 6.196 iterations (the mean of `updates` / 4); model 779.5 (best design judged, 768.6) | bench `test=workload`, doc/model.rst | missed |
| Idle standard-cell power | 15% of peak | 4.5% over the chip (17.9 of 393.5 mW of standard cells at TT), from gate-level activity of the final netlists of records 27 and 33 with sign-off's TT parasitics; the SRAMs' read data come from their behavioural models, so the figure is an estimate there | `make idle-power` (record 33) | met |
| SLVT share | 32% of cells | 6.8% of the whole design (partition 6.6%, top 10.2%), final databases of records 27 and 36 (top 10.6% in record 33) | `make slvt-share` | met |
| Static IR drop | 3% per rail at 1.25 x peak (1.0% partition, 1.4% top, at the peak) | at the peak, sign-off: partition 0.511% VDD, 0.536% VSS (record 27), top 1.24% VDD and 1.35% VSS with the partitions' current (records 33 and 36; record 35's run read 0.38% and 0.64% without it); at 1.25 x peak over both levels 2.19% VDD and 2.36% VSS (partition 0.64% and 0.67%, top 1.55% and 1.69%; SRAMs estimated; record 33) | runs/27_partition_full_route_eco.rst, runs/33_top_axil_balance_signoff.rst, `make ir-drop` | met |
| Partition utilization | 47%, 1.2:1 | 41.1% of the core, cells, taps and macros, routed database of record 27; outline 288 x 188 um (the rounding rule) | `make utilization` | as the rule gives |
| Partition cells | 72,000 estimated (ceiling 144,000) | 76,208 synthesized, 82,058 routed (record 27) | runs/27_partition_full_route_eco.rst | met |
| Top cells of its own | about 17,000 (ceiling 34,000) | 19,709 synthesized on the RTL of 188414f (record 36, as on 361b481); 30,211 routed at six partitions (record 36; 30,392 in record 35, 28,987 in record 33) | runs/36_top_relayout_reset_sync.rst | met |
| Total placed cells | about 241,000 | 522,559 at six partitions (routed, records 27 and 36) | `make slvt-share` | far above the plan |
| Noise tail | Gaussian to 7 sigma | within 0.4% of the Gaussian tail at 7 sigma | `make model`, doc/model.rst | met |
| Testbench | passes at both levels | 12 of 12 runs pass; coverage 98.2% of lines, 96.3% of branches (top), 97.5% and 95.6% (partition); BIST with all four backgrounds passes on the final netlists of both levels at 1.0 GHz, and one stuck-at fault in one macro sets exactly its `BIST_FAIL` bit; scan shift and four-state reset pass on the same netlists (records 27 and 33, and again on the tops of records 35 and 36); gate-level simulation 24 of 24 at both levels (record 36) | `make signoff-function-top`, `make signoff-function-partition`, `make bist-netlist scan-shift four-state`, doc/verification.rst | met |
| Mutants | 26 of 30, 14 of 20 in control | top 26 of 30 (86.7%, records 33, 35 and 36); partition 28 and 19 (record 27) | the same runs | met |

The figures come from the run records named in the table: the partition's
from record 27 (RTL of b98d346, flow of a3d238c), the top's from records 29
to 33 (flow of 2581019 with the routed ECO of 3e10f58, and the shift
constraints of 94a3a62, on record 27's partition views), record 35 (flow
of 08ad6c9, RTL of 361b481, on the same views) and record 36 (flow of
19c4851, RTL of 188414f, on the same views), the own checks' from records
33, 35 and 36, which ran them on the final netlists and databases.
The frame rate misses 768 after the
schedule redesign and two further designs judged in the model (review case
W1 in doc/design_review.rst): runs of frames at the iteration limit fill the
waiting slots.

## Release 1.0

The tag `v1.0` marks commit eccc579, which carried the figures of records 26
to 28. The design was not signed off at release 1.0, and it is not signed off
now. Since then the top was rebuilt from its floorplan on record 27's
partition views (records 29 to 33), and the figures above are those of the
later commits named in the table; `v1.0` was not moved, since no single
`make signoff` from a clean checkout has made them.

The figures were not made by one `make signoff` from a clean checkout. The
partition was rebuilt from its global route (record 27) and the top from its
floorplan (records 29 and 30) and from its routed database (records 31 and
33) through the same make targets, and the sign-off and own checks ran on
those databases (record 33). The top's recorded run ends SIGNOFF OPEN
(record 33): what stays open is the partition's OPEN verdict and the
frame-rate goal. `signoff run --release` at the partition ends SIGNOFF FAIL
on the frame-rate goal alone (record 28). The top's release run on the
database of record 33 (`signoff run --release`, 89 minutes) ends SIGNOFF
FAIL with 28 checks passed, DRC clean and its 25 figures within the record,
on exactly the two open items: the partition's verdict and the frame-rate
goal. The top's recorded run on record 35's layout (RTL of 361b481)
ends SIGNOFF FAIL on the crossing and three paths, and on record 36's (RTL
of 188414f) SIGNOFF FAIL on one register's clock slew and one routing
marker; no release run was made on either.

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

The trial scripts and patches kept beside their run records are outside the
build and CI, and the current flow needs none of them. `runs/31_axil_whatif/`
holds sessions of one corner that read the top's final database and SPEF as
record 30 made them (flow of 2581019); they run at c547d89.
`runs/32_clock_whatif/` holds the tree walks and checks of record 32, which
read record 31's databases and run at e823376, and two patches that apply to
the flow of 0f711eb (`flow_repeater.patch` joined the flow in 3e10f58).
`runs/34_clock_trial/gate_delay_buffers.patch` applies to
`flow/efe_top/cts.tcl` at 6e29c65; since 08ad6c9 the tree stage removes all
of the builder's delay chains in the collector's tree, which covers it.
`runs/36_balance_trial/run.sh` runs the routed ECO from its balance step in
a build folder of its own at 0f4c380, whose level-by-level balance of the
AXI4-Lite gate's tree was reverted in ab02d49 (record 36). The routed ECO's
useful-skew step (597ba0b) is part of the flow; on record 36's layout it
found no setup miss and changed nothing.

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
priority beside the sign-off runs of record 28; 21.7 minutes on a clean clone of commit 566fe5a beside the top's release
run of record 30, and 21.7 minutes on a clean clone of commit 560b1b5 beside
the top's release run of record 31, and 28.5 minutes on a clean clone of
commit 8e9cbf3 at a lowered priority beside the top's release run of record
33 and `make views`, 13.1 minutes on a clean clone of commit 0744c0e on
an idle machine, and 23.3 minutes on a clean clone of commit 361b481 at a
lowered priority beside the partition's layout, and 15.7 minutes on a
clean clone of commit 9fd3260 beside the own checks of record 35, and 56.7
minutes on a clean clone of commit d00f2f1 at a lowered priority beside the
sign-off and own checks of record 36, and 28.6 minutes on a clean clone of
commit 1b174b3 at a lowered priority beside the top's routed ECO of record
37. All 11 steps passed each time.
