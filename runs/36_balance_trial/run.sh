#!/bin/bash
# Run record 36's trial of the level-by-level balance of the AXI4-Lite gate's tree: the top's routed ECO
# from its balance step on, in a build folder of its own, on a copy of the clock step's database
# (4_3_eco_clk.odb and .spef, 4_3_eco_clock.txt) of a make run, then the finish. It runs at commit
# 0f4c380 (reverted in ab02d49), from the repository's root, outside the build and CI:
#   mkdir -p TRIAL/efe_top; ln -s $PWD/build/efe_partition TRIAL/efe_partition
#   cp build/efe_top/4_3_eco_clk.odb build/efe_top/4_3_eco_clk.spef build/efe_top/4_3_eco_clock.txt TRIAL/efe_top/
#   TRIAL=... runs/36_balance_trial/run.sh
# Record 36 ran these steps, with its folder written into the script, and stopped them after the
# balance step.
set -e
export BUILD_ROOT=${TRIAL:?set TRIAL to the trial build folder}
O=$BUILD_ROOT/efe_top
for step in balance hold_func hold_shift hold_func_slow hold_shift_slow fix check_func check_shift; do
  BLOCK=efe_top STEP=$step THREADS=8 openroad -threads 8 -exit -no_init flow/efe_top/eco_hold.tcl > $O/eco_hold_$step.log 2>&1
  grep "^eco_balance: \(before\|after\|extracted\|balance,\|the gate\|skew\)\|^eco_hold: [a-z_]*,\|^stage" $O/eco_hold_$step.log || true
done
BLOCK=efe_top ROUTED_STAGE=4_3_eco THREADS=8 openroad -threads 8 -exit -no_init flow/stages/finish.tcl > $O/finish.log 2>&1
BLOCK=efe_top SWAP_CORNER=slow THREADS=8 openroad -threads 8 -exit -no_init flow/stages/eco_swap.tcl > $O/eco_swap.log 2>&1
BLOCK=efe_top THREADS=8 openroad -threads 8 -exit -no_init flow/efe_top/names.tcl > $O/names.log 2>&1
