CI time
=======

``make ci`` took 30 to 35 minutes on the 15-core machine, against an aim of
20. Each of its steps was timed alone with ``/usr/bin/time -v`` on three
cores (CPUs 12 to 14, ``taskset``), OpenROAD at three threads and ``signoff``
at ``-j 3``, from an empty build folder and at commit f321a21. The other 12
cores carried other work, with a load average near 10, so these are times on
a loaded machine.

.. list-table:: Steps alone on three cores
   :header-rows: 1

   * - Step
     - Wall
     - CPU
   * - partition synthesis
     - 52 s
     - 56 s
   * - floorplan
     - 28 s
     - 35 s
   * - global placement, scan stitching, flow checks
     - 7 min 14 s
     - 546 s
   * - top synthesis
     - 18 s
     - 18 s
   * - model checks with self-test
     - 6 min 7 s
     - 367 s
   * - unit benches, built and run
     - 18 s
     - 34 s
   * - floorplan check of the global placement
     - 5 s
     - 5 s
   * - early sign-off, partition (global placement)
     - 3 min 28 s
     - 294 s
   * - early sign-off, top (synthesized netlist)
     - 1 min 39 s
     - 134 s
   * - flow checks on bad inputs
     - 32 s
     - 42 s
   * - floorplan check of a moved macro
     - 4 s
     - 4 s
   * - function checks, top
     - 19 min 3 s
     - 3,221 s
   * - function checks, partition
     - 11 min 4 s
     - 1,387 s

The steps need 102 minutes of CPU together, and the top's function checks
alone need 54 of them. Their report gives::

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  coverage     3 of 3 items passed, 313 s
   PASS  mutants      2 of 2 items passed, 1140 s

The mutants check lasts 1,140 of the run's 1,142 s. Its first simulation started 6 min 20 s
after the run began, behind the reading of the RTL (42 s), the mutated design
(48 s), the proof model (3 min 24 s) and the build of the mutant bench
(2 min 20 s). The simulations of all 52 mutants took 87 s in total. Most of
the rest went to the proofs and analyses under ``mutants/proofs``, the
longest taking 167 s. The bench runs themselves are short (0.1 to 4.6 s
each). The partition's run has the same shape, with 3 min 30 s before its
first mutant and 7 min 30 s of mutants.

Global placement kept 1.25 cores busy on average of its three threads. A
second run of its stage, stopped just after the ``global_placement`` command,
spent 11 s loading the floorplan and 7 min 50 s in that command (8 min 2 s in
all, with the other cores busier). The command is therefore nearly the whole
stage, and its settings belong to the design's flow, so they are not CI's to
change.

The partition's early run is nine timing sessions of 22 to 36 s, one for each
mode and corner. The SS session of each mode is followed by an audit, and the
two together took 127 to 155 s.

Critical path
-------------

``make ci`` ran two make runs. The first started five steps at ``-j4``, so
the flow (``ci-flow``) waited for the unit benches to free a slot. The flow
then ran in one sub-make, one stage after the other, from partition
synthesis through global placement, the top's synthesis, the floorplan check
and both early runs. The second make run, which started only after both
function checks had ended, ran the flow checks on bad inputs and the moved
macro one after the other. The function checks used four jobs each, OpenROAD
eight threads, and each early run every core of the machine. The path was
the longer of the top's function checks and the whole of ``ci-flow``, plus
36 s.

``make ci`` is now one make run at ``-j12``, and each step starts as soon as
its input exists. The flow is split into steps. The top's synthesis starts at
once, beside the function checks, the model and the partition's synthesis,
and the top's early run follows it. The floorplan check, the partition's
early run and both bad-input checks start together when global placement has
written its database. A step whose input step failed is recorded as failed
and is not run. The job counts follow the work. The top's function checks
take eight jobs and the partition's four. The top's early run takes four,
and the partition's nine, which is one session for each mode and corner.
OpenROAD keeps the flow's eight threads, so CI places the partition exactly
as ``make place`` does. The steps that CI runs and what they check are
unchanged.

The new ``make ci`` ran once on the same three cores with the counts scaled
down (``SIGNOFF_TOP_JOBS=3 SIGNOFF_PARTITION_JOBS=2 EARLY_JOBS=2
FLOW_THREADS=3``). The two early runs then shared one count, which is now
split by level. The run took 35 min 17 s at 299% of three cores (106 minutes
of CPU), and all 11 steps passed::

   ci: partition-global took 1618 s, status 0
   ci: early-partition-global took 338 s, status 0
   ci: signoff-function-top took 2117 s, status 0
   ci: 11 passed, 0 failed, of 11 steps (11 with a status)

The mutant verdicts and coverage were those of the runs alone. These were
26 of 30 and 20 of 20 at the top, 28 of 30 and 19 of 20 at the partition,
and 98.2% and 97.5% of lines. Global placement came out as before (wns
-7.0 ps, 76,705 cells). With a failing synthesis forced by ``YOSYS=false``,
the placement's steps were recorded as not run::

   ci: partition-global took 0 s, status 2
   ci: check-flow-fails not run, since partition-global failed
   ci: early-partition-global not run, since partition-global failed

Expected time on 15 cores
-------------------------

The table estimates the two paths from the times alone on three cores. A
function check's first phase is taken at its three-core length, and its
mutant phase is scaled by the job count.

.. list-table:: Paths on 15 cores, estimated
   :header-rows: 1

   * - Path
     - Before
     - After
   * - top function checks
     - 16 min at four jobs, then 36 s of bad-input checks
     - 11 min at eight jobs
   * - partition function checks
     - 9 min at four jobs
     - 9 min at four jobs
   * - flow
     - 13 min (``ci-flow``, one stage after the other)
     - 11 min (synthesis, floorplan, global placement, partition early run)
   * - ``make ci``
     - 16 min
     - 11 min

The estimate for the old arrangement is 16 minutes, where CI took 30 to 35.
Either the steps ran about twice as slowly in CI as in these measurements, or
the estimate misses a cause, and neither was measured here. If the ratio
holds, the new ``make ci`` takes about 23 minutes. The flow and the top's function checks then end
together, so the aim of 20 minutes is not assured.

Not measured: ``make ci`` on 15 cores, before or after the change, the
function checks at more than three jobs, and OpenROAD at eight threads. The
old ``make ci`` was not run on three cores, since its fixed counts
(``-threads 8``, ``-j 4``) would have run more threads than the cores
allowed. The model's check is off the path (6 min on one core), and it was
left as it is.
