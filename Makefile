PARTITION := efe_partition
TOP := efe_top
BUILD := build
# the flow's scripts write below the same folder
export BUILD_ROOT := $(BUILD)
PART_OUT := $(BUILD)/$(PARTITION)
TOP_OUT := $(BUILD)/$(TOP)

FLOW_THREADS ?= 8
OPENROAD = THREADS=$(FLOW_THREADS) openroad -threads $(FLOW_THREADS) -exit -no_init
YOSYS := TMPDIR=/tmp yosys
MODES := func shift bist

PART_DIR := flow/$(PARTITION)
FLOW_LIB := $(wildcard flow/lib/*.tcl)
PART_SDC := $(foreach mode,$(MODES),constraints/$(PARTITION)_$(mode).sdc)

.PHONY: all synth floorplan place cts route eco final partition-views timing signoff ir-sources top-synth early early-partition early-top model cases ci \
        signoff-function signoff-function-top signoff-function-partition check-floorplan-fails-global \
        check-floorplan check-floorplan-fails check-flow-fails ci-flow layout-image final-image clean-partition clean-top \
        partition-global check-floorplan-global early-partition-global

all: place timing top-synth

# partition
synth: $(PART_OUT)/synth.v
floorplan: $(PART_OUT)/1_floorplan.odb
place: $(PART_OUT)/2_place.odb
timing: $(foreach mode,$(MODES),$(PART_OUT)/reports/2_place.$(mode).txt)

# each synthesis lists the rtl files that its level uses
-include $(PART_OUT)/synth.d $(TOP_OUT)/synth.d

$(PART_OUT)/synth.v: flow/stages/synth.tcl flow/lib/platform.tcl $(PART_DIR)/setup.tcl
	mkdir -p $(PART_OUT)
	BLOCK=$(PARTITION) $(YOSYS) -c flow/stages/synth.tcl > $(PART_OUT)/synth.log 2>&1 || (tail -20 $(PART_OUT)/synth.log; exit 1)
	grep -A3 "Chip area" $(PART_OUT)/synth_stat.txt

$(PART_OUT)/1_floorplan.odb: $(PART_OUT)/synth.v flow/stages/floorplan.tcl flow/lib/common.tcl flow/lib/scan.tcl \
  $(PART_DIR)/floorplan.tcl $(PART_DIR)/pdn.tcl $(PART_SDC)
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/floorplan.tcl > $(PART_OUT)/floorplan.log 2>&1 || (tail -20 $(PART_OUT)/floorplan.log; exit 1)
	grep "^floorplan:\|^stage" $(PART_OUT)/floorplan.log

$(PART_OUT)/2_1_global.odb: $(PART_OUT)/1_floorplan.odb flow/stages/global_place.tcl flow/lib/checks.tcl $(PART_DIR)/clock.tcl
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/global_place.tcl > $(PART_OUT)/global_place.log 2>&1 || (tail -20 $(PART_OUT)/global_place.log; exit 1)
	grep "^check:\|^scan chain\|^stage" $(PART_OUT)/global_place.log

$(PART_OUT)/2_place.odb: $(PART_OUT)/2_1_global.odb flow/stages/detail_place.tcl $(PART_DIR)/eco.tcl
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/detail_place.tcl > $(PART_OUT)/detail_place.log 2>&1 || (tail -20 $(PART_OUT)/detail_place.log; exit 1)
	grep "^stage" $(PART_OUT)/detail_place.log

# clock tree, routing and the finished layout
cts: $(PART_OUT)/3_cts.odb
route: $(PART_OUT)/4_2_route.odb
eco: $(PART_OUT)/4_3_eco.odb
final: $(PART_OUT)/final.gds
partition-views: $(PART_OUT)/$(PARTITION).lef $(foreach corner,slow typical fast,$(PART_OUT)/$(PARTITION)_$(corner).lib)

$(PART_OUT)/3_cts.odb: $(PART_OUT)/2_place.odb flow/stages/cts.tcl flow/lib/clock_tree.tcl $(PART_DIR)/cts.tcl
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/cts.tcl > $(PART_OUT)/cts.log 2>&1 || (tail -20 $(PART_OUT)/cts.log; exit 1)
	grep "^stage\|^clock" $(PART_OUT)/cts.log

$(PART_OUT)/4_1_grt.odb: $(PART_OUT)/3_cts.odb flow/stages/grt.tcl $(PART_DIR)/route.tcl
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/grt.tcl > $(PART_OUT)/grt.log 2>&1 || (tail -20 $(PART_OUT)/grt.log; exit 1)
	grep "^stage\|^clock\|^global route" $(PART_OUT)/grt.log

$(PART_OUT)/4_2_route.odb: $(PART_OUT)/4_1_grt.odb flow/stages/drt.tcl $(PART_DIR)/route.tcl
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/drt.tcl > $(PART_OUT)/drt.log 2>&1 || (tail -20 $(PART_OUT)/drt.log; exit 1)
	grep "^stage" $(PART_OUT)/drt.log

# hold ECO on the routed database: delay buffers at the endpoints that miss hold on extracted wire
$(PART_OUT)/4_3_eco.odb: $(PART_OUT)/4_2_route.odb flow/stages/eco_hold.tcl scripts/extract_spef.tcl
	DATABASE=$(PART_OUT)/4_2_route.odb OUTPUT=$(PART_OUT)/4_2_route.spef CORNER=SS $(OPENROAD) scripts/extract_spef.tcl > $(PART_OUT)/eco_extract.log 2>&1 || (tail -20 $(PART_OUT)/eco_extract.log; exit 1)
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/eco_hold.tcl > $(PART_OUT)/eco_hold.log 2>&1 || (tail -20 $(PART_OUT)/eco_hold.log; exit 1)
	grep "^eco_hold\|^stage" $(PART_OUT)/eco_hold.log

# fill and extraction, then the threshold-swap ECO on the extracted parasitics
$(PART_OUT)/final.odb: $(PART_OUT)/4_3_eco.odb flow/stages/finish.tcl flow/stages/eco_swap.tcl
	BLOCK=$(PARTITION) ROUTED_STAGE=4_3_eco $(OPENROAD) flow/stages/finish.tcl > $(PART_OUT)/finish.log 2>&1 || (tail -20 $(PART_OUT)/finish.log; exit 1)
	grep "^stage" $(PART_OUT)/finish.log
	BLOCK=$(PARTITION) $(OPENROAD) flow/stages/eco_swap.tcl > $(PART_OUT)/eco_swap.log 2>&1 || (tail -20 $(PART_OUT)/eco_swap.log; exit 1)
	grep "^eco\|^stage" $(PART_OUT)/eco_swap.log

$(PART_OUT)/final.gds: $(PART_OUT)/final.odb scripts/stream_gds.sh
	scripts/stream_gds.sh $(PART_OUT) $(PARTITION) > $(PART_OUT)/stream.log 2>&1 || (tail -20 $(PART_OUT)/stream.log; exit 1)

# the partition's IR sources where the top's M7 straps cross its M6 pins
ir-sources: signoff/$(PARTITION).sources.toml

signoff/$(PARTITION).sources.toml: $(PART_OUT)/1_floorplan.odb scripts/ir_sources.tcl flow/$(TOP)/setup.tcl
	DATABASE=$(PART_OUT)/1_floorplan.odb OUTPUT=$@ openroad -exit -no_init scripts/ir_sources.tcl > $(PART_OUT)/ir_sources.log 2>&1 || (tail -5 $(PART_OUT)/ir_sources.log; exit 1)
	grep "^ir_sources" $(PART_OUT)/ir_sources.log

# timing views, one corner a session
$(PART_OUT)/$(PARTITION)_%.lib: $(PART_OUT)/final.odb flow/stages/views.tcl constraints/$(PARTITION)_func.sdc
	BLOCK=$(PARTITION) STAGE=final CORNER=$* $(OPENROAD) flow/stages/views.tcl > $(PART_OUT)/views_$*.log 2>&1 || (tail -20 $(PART_OUT)/views_$*.log; exit 1)

$(PART_OUT)/$(PARTITION).lef: $(PART_OUT)/$(PARTITION)_typical.lib

$(PART_OUT)/reports/2_place.%.txt: $(PART_OUT)/2_place.odb flow/stages/report.tcl constraints/$(PARTITION)_%.sdc
	BLOCK=$(PARTITION) STAGE=2_place MODE=$* $(OPENROAD) flow/stages/report.tcl > $(PART_OUT)/report_$*.log 2>&1 || (tail -20 $(PART_OUT)/report_$*.log; exit 1)
	grep "^timing" $(PART_OUT)/report_$*.log

# top, with the partition as a black box
top-synth: $(TOP_OUT)/synth.v

$(TOP_OUT)/synth.v: flow/stages/synth.tcl flow/lib/platform.tcl flow/$(TOP)/setup.tcl
	mkdir -p $(TOP_OUT)
	BLOCK=$(TOP) $(YOSYS) -c flow/stages/synth.tcl > $(TOP_OUT)/synth.log 2>&1 || (tail -20 $(TOP_OUT)/synth.log; exit 1)
	grep -A3 "Chip area" $(TOP_OUT)/synth_stat.txt

# sign-off's early checks: constraints and taps before routing
PARTITION_SIGNOFF ?= signoff/$(PARTITION).toml
TOP_SIGNOFF ?= signoff/$(TOP).toml
# every core unless a job count is given
EARLY_PARTITION_ARGS = $(if $(EARLY_PARTITION_JOBS),-j $(EARLY_PARTITION_JOBS))
EARLY_TOP_ARGS = $(if $(EARLY_TOP_JOBS),-j $(EARLY_TOP_JOBS))

early: early-partition early-top

early-partition: $(PART_OUT)/2_place.odb
	signoff run $(PARTITION_SIGNOFF) $(EARLY_PARTITION_ARGS) --early $(PART_OUT)/2_place.odb --out $(BUILD)/signoff_early_partition

early-top: $(TOP_OUT)/synth.v
	signoff run $(TOP_SIGNOFF) $(EARLY_TOP_ARGS) --early $(TOP_OUT)/synth.v --out $(BUILD)/signoff_early_top

# floorplan and scan targets
CHECK_DATABASE ?= $(PART_OUT)/2_place.odb

check-floorplan: $(CHECK_DATABASE)
	BLOCK=$(PARTITION) DATABASE=$(CHECK_DATABASE) $(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a frame-buffer macro moved off its column edge
CHECK_STAGE ?= 2_place

check-floorplan-fails: $(PART_OUT)/$(CHECK_STAGE).odb
	BLOCK=$(PARTITION) STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/move_macro.tcl > $(PART_OUT)/move_macro.log 2>&1
	if BLOCK=$(PARTITION) DATABASE=$(PART_OUT)/moved_macro.odb $(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl > $(PART_OUT)/check_moved.log 2>&1; then \
	  echo "check_floorplan passed a moved macro"; exit 1; fi
	grep "^FAIL" $(PART_OUT)/check_moved.log

# the checks of global placement must stop on each kind of bad input
check-flow-fails: $(PART_OUT)/2_1_global.odb
	BLOCK=$(PARTITION) $(OPENROAD) scripts/flow_checks_fail.tcl > $(PART_OUT)/flow_checks_fail.log 2>&1; \
	  grep "^caught\|^MISSED\|^flow checks" $(PART_OUT)/flow_checks_fail.log; grep -q "every bad input stopped" $(PART_OUT)/flow_checks_fail.log

# ci: the partition through global placement, its floorplan check and the early checks of both levels
ci-flow: $(PART_OUT)/2_1_global.odb top-synth
	$(MAKE) check-floorplan-global early-partition-global early-top

layout-image: $(PART_OUT)/2_place.odb
	BLOCK=$(PARTITION) $(OPENROAD) scripts/layout_boxes.tcl > $(PART_OUT)/layout_boxes.log 2>&1
	python3 scripts/layout_image.py $(PART_OUT)/2_place.boxes runs/efe_partition_place.png

# the finished partition's routing on M4 to M6, drawn from its GDS
# the routed layers read as one mass at this scale, so the finished partition is drawn as the placed one
final-image: $(PART_OUT)/final.odb scripts/layout_boxes.tcl scripts/layout_image.py
	BLOCK=$(PARTITION) STAGE=final $(OPENROAD) scripts/layout_boxes.tcl > $(PART_OUT)/layout_boxes_final.log 2>&1
	python3 scripts/layout_image.py $(PART_OUT)/final.boxes runs/efe_partition_layout.png

clean-partition:
	rm -rf $(PART_OUT)/*.odb $(PART_OUT)/synth.v $(PART_OUT)/reports

clean-top:
	rm -rf $(TOP_OUT)

# the top's flow and the project's own checks
-include flow/$(TOP)/rules.mk
-include scripts/checks.mk
include tb/unit.mk
-include scripts/handoff.mk

# reference model
model:
	python3 model/run.py check --self-test

cases:
	python3 model/run.py noise
	python3 model/run.py cases

# sign-off's function checks, which need only the sources
SIGNOFF_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= $(SIGNOFF_JOBS)
SIGNOFF_PARTITION_JOBS ?= $(SIGNOFF_JOBS)
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function: signoff-function-top signoff-function-partition

signoff-function-top:
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_TOP_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function_top

signoff-function-partition:
	signoff run $(PARTITION_SIGNOFF) -j $(SIGNOFF_PARTITION_JOBS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff_function_partition

# full sign-off from a clean checkout: both levels to GDS, the sign-off command at each level, then the
# project's own checks; every step runs, and the target fails at the end if any of them failed
SIGNOFF_OUT := $(BUILD)/signoff

signoff:
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) final partition-views
	signoff run $(PARTITION_SIGNOFF) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$(PARTITION) > $(SIGNOFF_OUT)/$(PARTITION).log 2>&1; \
	  echo "$$?" > $(SIGNOFF_OUT)/$(PARTITION).status; tail -3 $(SIGNOFF_OUT)/$(PARTITION).log
	$(MAKE) top-final
	signoff run $(TOP_SIGNOFF) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$(TOP) > $(SIGNOFF_OUT)/$(TOP).log 2>&1; \
	  echo "$$?" > $(SIGNOFF_OUT)/$(TOP).status; tail -3 $(SIGNOFF_OUT)/$(TOP).log
	$(MAKE) -k own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1; echo "$$?" > $(SIGNOFF_OUT)/own_checks.status; \
	  tail -12 $(SIGNOFF_OUT)/own_checks.log
	$(MAKE) views > $(SIGNOFF_OUT)/views.log 2>&1; echo "$$?" > $(SIGNOFF_OUT)/views.status; tail -1 $(SIGNOFF_OUT)/views.log
	@grep -h "^SIGNOFF" $(SIGNOFF_OUT)/$(PARTITION).log $(SIGNOFF_OUT)/$(TOP).log
	@test "$$(cat $(SIGNOFF_OUT)/*.status | sort -u)" = "0"

# continuous integration
# every step runs and leaves its exit status, in one make run, so that each step starts once its
# input is built; a step whose input step failed is recorded as failed and not run
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 12
CI_STEPS := signoff-function-partition signoff-function-top partition-global top-synth model unit-benches \
  early-top check-floorplan-global early-partition-global check-flow-fails check-floorplan-fails-global
CI_PLACED := check-floorplan-global early-partition-global check-flow-fails check-floorplan-fails-global

# cores on 15: the top's function checks take eight, since their mutants run longest, the partition's
# four, the flow's placement about one and a half of its eight threads and the model one. The top's early
# run takes four while the function checks are still building. The partition's takes nine, one for each
# mode and corner, since it ends the flow's path.
CI_SETTINGS ?= SIGNOFF_TOP_JOBS=8 SIGNOFF_PARTITION_JOBS=4 EARLY_TOP_JOBS=4 EARLY_PARTITION_JOBS=9

ci:
	rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)
	-$(MAKE) -k -j$(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)) $(CI_SETTINGS)
	@passed=$$(grep -lx 0 $(CI_OUT)/*.status 2>/dev/null | wc -l); \
	recorded=$$(ls $(CI_OUT)/*.status 2>/dev/null | wc -l); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" != 0 ]; then echo "ci: $$step failed or did not finish"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed, of $(words $(CI_STEPS)) steps ($$recorded with a status)"; \
	test $$failed -eq 0

$(addprefix ci-step-,$(CI_PLACED)): ci-step-partition-global
ci-step-early-top: ci-step-top-synth

ci-step-%:
	@for input in $(patsubst ci-step-%,%,$(filter ci-step-%,$^)); do \
	  if [ "$$(cat $(CI_OUT)/$$input.status 2>/dev/null)" != 0 ]; then \
	    echo "ci: $* not run, since $$input failed"; echo 1 > $(CI_OUT)/$*.status; exit 0; fi; \
	done; \
	start=$$(date +%s); $(MAKE) --no-print-directory $*; status=$$?; \
	echo $$status > $(CI_OUT)/$*.status; echo "ci: $* took $$(( $$(date +%s) - start )) s, status $$status"

partition-global: $(PART_OUT)/2_1_global.odb

check-floorplan-global: $(PART_OUT)/2_1_global.odb
	$(MAKE) check-floorplan CHECK_DATABASE=$(PART_OUT)/2_1_global.odb CHECK_ENV=UNLEGALIZED=1

early-partition-global: $(PART_OUT)/2_1_global.odb
	signoff run $(PARTITION_SIGNOFF) $(EARLY_PARTITION_ARGS) --early $(PART_OUT)/2_1_global.odb --out $(BUILD)/signoff_early_partition

check-floorplan-fails-global: $(PART_OUT)/2_1_global.odb
	$(MAKE) check-floorplan-fails CHECK_STAGE=2_1_global CHECK_ENV=UNLEGALIZED=1
