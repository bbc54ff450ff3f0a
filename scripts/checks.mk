# own sign-off scripts, one PASS or FAIL line each
CHECKS := build/checks
# the checks write their logs here, and a shell redirection into a missing folder fails the check unrun
$(shell mkdir -p $(CHECKS))
CHECK_OPENROAD := openroad -threads 3 -exit -no_init
CHECK_PART := build/efe_partition
CHECK_TOP := build/efe_top
OWN_CHECKS := scan-shift four-state clock-insertion flat-timing slvt-share utilization idle-power ir-drop bist-netlist

.PHONY: own-checks own-checks-fail $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS)) flat-timing-preview

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# each target feeds its script a bad input and passes only if the script fails for that reason
own-checks-fail:
	@passed=0; failed=0; \
	for check in $(addsuffix -fails,$(OWN_CHECKS)); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks-fail: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# netlists written from a database (LEVEL__STAGE.v), for the stages that have no final.v; written again
# whenever the database is newer
.PHONY: check-netlist-force
$(CHECKS)/netlists/%.v: check-netlist-force
	@database=build/$(subst __,/,$*).odb; \
	if [ ! -f $@ ] || [ $$database -nt $@ ]; then \
	  mkdir -p $(dir $@); \
	  DATABASE=$$database NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1); \
	fi

# scan shift: the partition's final netlist, or its placed database while there is none; then the top
SCAN_PARTITION_NETLIST ?= $(if $(wildcard $(CHECK_PART)/final.v),$(CHECK_PART)/final.v,$(CHECKS)/netlists/efe_partition__2_place.v)
SCAN_TOP_NETLIST ?= $(CHECK_TOP)/final.v

scan-shift: $(SCAN_PARTITION_NETLIST) $(filter $(CHECKS)/%,$(SCAN_TOP_NETLIST))
	@python3 scripts/scan_shift.py --netlist $(SCAN_PARTITION_NETLIST) --chains $(CHECK_PART)/scan_chains.csv \
	  --out $(CHECKS)/scan_shift/partition > $(CHECKS)/scan_shift_partition.log 2>&1; partition=$$?; \
	python3 scripts/scan_shift.py --netlist $(SCAN_PARTITION_NETLIST) --chains $(CHECK_PART)/scan_chains.csv \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(CHECK_TOP)/scan_chains.csv \
	  --out $(CHECKS)/scan_shift/top > $(CHECKS)/scan_shift_top.log 2>&1; top=$$?; \
	grep -h "^scan_shift" $(CHECKS)/scan_shift_partition.log $(CHECKS)/scan_shift_top.log; \
	if [ $$partition -eq 0 ] && [ $$top -eq 0 ]; then echo "scan_shift: PASS, both levels"; \
	else echo "scan_shift: FAIL, partition $$([ $$partition -eq 0 ] && echo passed || echo failed), top $$([ $$top -eq 0 ] && echo passed || echo failed)"; exit 1; fi

scan-shift-fails: $(SCAN_PARTITION_NETLIST)
	@python3 scripts/scan_shift.py --netlist $(SCAN_PARTITION_NETLIST) --chains $(CHECK_PART)/scan_chains.csv \
	  --out $(CHECKS)/scan_shift/bad --bad-netlist $(CHECKS)/scan_shift/bad.v
	@if python3 scripts/scan_shift.py --netlist $(CHECKS)/scan_shift/bad.v --chains $(CHECK_PART)/scan_chains.csv \
	  --out $(CHECKS)/scan_shift/bad > $(CHECKS)/scan_shift_bad.log 2>&1; then \
	  echo "scan-shift-fails: FAIL, a chain one flop short passed"; exit 1; fi; \
	grep "^scan_shift" $(CHECKS)/scan_shift_bad.log; \
	grep -q "chain 0 gives" $(CHECKS)/scan_shift_bad.log && echo "scan-shift-fails: PASS, the short chain was caught"

# four-state simulation of the RTL, then of both levels' final netlists; FOUR_STATE_TOP takes another
# top netlist, such as one written from a placed database
FOUR_STATE_TOP ?= $(CHECK_TOP)/final.v

four-state: $(filter $(CHECKS)/%,$(FOUR_STATE_TOP))
	@python3 scripts/four_state.py
	@python3 scripts/four_state.py --out $(CHECKS)/four_state_netlist --netlists $(CHECK_PART)/final.v $(FOUR_STATE_TOP)

four-state-fails:
	@if python3 scripts/four_state.py --bad > $(CHECKS)/four_state_bad.log 2>&1; then \
	  echo "four-state-fails: FAIL, a register without reset passed"; exit 1; fi; \
	grep "^four_state" $(CHECKS)/four_state_bad.log; \
	grep -q "m_axis_tlast" $(CHECKS)/four_state_bad.log && echo "four-state-fails: PASS, the unknown output was caught"

# clock insertion and skew, per level and flat
clock-insertion:
	@python3 scripts/clock_insertion.py

# forty buffers in front of one register's clock pin, in the latest partition database that has a tree
CLOCK_TREE_DB ?= $(firstword $(wildcard $(CHECK_PART)/final.odb $(CHECK_PART)/3_cts.odb))

clock-insertion-fails:
	@test -n "$(CLOCK_TREE_DB)" || (echo "clock-insertion-fails: FAIL, no partition database with a clock tree"; exit 1)
	@DATABASE=$(CLOCK_TREE_DB) KIND=clock OUTPUT=$(CHECKS)/bad/clock/partition.odb \
	  $(CHECK_OPENROAD) scripts/bad_database.tcl > $(CHECKS)/bad_clock.log 2>&1 || (tail -5 $(CHECKS)/bad_clock.log; exit 1)
	@if python3 scripts/clock_insertion.py --partition-db $(CHECKS)/bad/clock/partition.odb --levels-only \
	  --out $(CHECKS)/bad/clock > $(CHECKS)/clock_insertion_bad.log 2>&1; then \
	  echo "clock-insertion-fails: FAIL, a delayed register passed"; exit 1; fi; \
	grep "^clock_insertion" $(CHECKS)/clock_insertion_bad.log; \
	planted=$$(sed -n 's/^planted //p' $(CHECKS)/bad/clock/partition.odb.txt); \
	grep "^clock_insertion" $(CHECKS)/clock_insertion_bad.log | grep -qF "latest $$planted" && \
	  echo "clock-insertion-fails: PASS, the delayed register $$planted was caught"

# flat timing of both final netlists; the preview times what exists, with no parasitics, and always fails
flat-timing:
	@python3 scripts/flat_timing.py

PREVIEW_PARTITION_DB ?= $(CHECK_PART)/2_place
PREVIEW_TOP_DB ?= $(CHECK_TOP)/2_place
PREVIEW_NETLISTS := $(CHECKS)/netlists/$(subst /,__,$(patsubst build/%,%,$(PREVIEW_PARTITION_DB))).v \
  $(CHECKS)/netlists/$(subst /,__,$(patsubst build/%,%,$(PREVIEW_TOP_DB))).v

flat-timing-preview: $(PREVIEW_NETLISTS)
	@python3 scripts/flat_timing.py --preview $(PREVIEW_NETLISTS)

# the same sessions with two nanoseconds of setup uncertainty on every clock
flat-timing-fails:
	@mkdir -p $(CHECKS)/bad
	@echo "set_clock_uncertainty -setup 2000 [all_clocks]" > $(CHECKS)/bad/uncertainty.sdc
	@if [ -f $(CHECK_TOP)/final.v ]; then args=""; else $(MAKE) --no-print-directory $(PREVIEW_NETLISTS) && args="--preview $(PREVIEW_NETLISTS)"; fi; \
	if python3 scripts/flat_timing.py $$args --extra-sdc $(CHECKS)/bad/uncertainty.sdc --modes func \
	  --out $(CHECKS)/bad/flat > $(CHECKS)/flat_timing_bad.log 2>&1; then \
	  echo "flat-timing-fails: FAIL, two nanoseconds of uncertainty passed"; exit 1; fi; \
	grep "^flat_timing" $(CHECKS)/flat_timing_bad.log; \
	grep "^flat_timing" $(CHECKS)/flat_timing_bad.log | grep -q "negative slack" && \
	  echo "flat-timing-fails: PASS, the negative slack was caught"

# cell counts from the latest database of each level
slvt-share:
	@python3 scripts/slvt_share.py

slvt-share-fails:
	@DATABASE=$(firstword $(wildcard $(CHECK_PART)/final.odb $(CHECK_PART)/2_place.odb)) KIND=slvt OUTPUT=$(CHECKS)/bad/slvt/2_place.odb \
	  $(CHECK_OPENROAD) scripts/bad_database.tcl > $(CHECKS)/bad_slvt.log 2>&1 || (tail -5 $(CHECKS)/bad_slvt.log; exit 1)
	@if python3 scripts/slvt_share.py --partition $(CHECKS)/bad/slvt > $(CHECKS)/slvt_share_bad.log 2>&1; then \
	  echo "slvt-share-fails: FAIL, an all-SLVT partition passed"; exit 1; fi; \
	grep "^slvt_share" $(CHECKS)/slvt_share_bad.log; \
	grep -q "over the limit in partition" $(CHECKS)/slvt_share_bad.log && echo "slvt-share-fails: PASS, the SLVT share was caught"

utilization:
	@python3 scripts/utilization.py

utilization-fails:
	@DATABASE=$(firstword $(wildcard $(CHECK_PART)/final.odb $(CHECK_PART)/2_place.odb)) KIND=crowd OUTPUT=$(CHECKS)/bad/crowd/2_place.odb \
	  $(CHECK_OPENROAD) scripts/bad_database.tcl > $(CHECKS)/bad_crowd.log 2>&1 || (tail -5 $(CHECKS)/bad_crowd.log; exit 1)
	@if python3 scripts/utilization.py --partition $(CHECKS)/bad/crowd > $(CHECKS)/utilization_bad.log 2>&1; then \
	  echo "utilization-fails: FAIL, a crowded partition passed"; exit 1; fi; \
	grep "^utilization" $(CHECKS)/utilization_bad.log; \
	grep -q "partition 75.0% over 70%" $(CHECKS)/utilization_bad.log && echo "utilization-fails: PASS, the crowded partition was caught"

# idle against peak power from gate-level activity of both levels' final netlists; GATE_POWER_ARGS can name
# a bench already built on them (--bench) or take the windows' SAIF of an earlier run (--reuse)
GATE_POWER_ARGS ?=

idle-power:
	@python3 scripts/gate_power.py $(GATE_POWER_ARGS)

# the peak run's window given as the idle one
idle-power-fails:
	@if python3 scripts/gate_power.py $(GATE_POWER_ARGS) --idle-test peak --out $(CHECKS)/bad/power > $(CHECKS)/idle_power_bad.log 2>&1; then \
	  echo "idle-power-fails: FAIL, a busy window passed as idle"; exit 1; fi; \
	grep "^gate_power" $(CHECKS)/idle_power_bad.log; \
	grep -q "= 100.0%" $(CHECKS)/idle_power_bad.log && echo "idle-power-fails: PASS, the busy window was caught"
