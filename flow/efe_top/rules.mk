# the top's physical flow, from its netlist to the merged GDS; each stage restarts from the one before
TOP_THREADS ?= 8
TOP_OPENROAD := THREADS=$(TOP_THREADS) openroad -threads $(TOP_THREADS) -exit -no_init
TOP_DIR := flow/$(TOP)
TOP_SETUP := $(TOP_DIR)/setup.tcl $(TOP_DIR)/plan.tcl $(TOP_DIR)/scan.tcl
TOP_SDC := $(foreach mode,$(MODES),constraints/$(TOP)_$(mode).sdc)

# the partition's views are the integrator's; the top follows their contents, not their rules
TOP_BLOCK_VIEWS := $(foreach view,$(PARTITION).lef $(PARTITION)_slow.lib $(PARTITION)_typical.lib $(PARTITION)_fast.lib,$(PART_OUT)/$(view))
TOP_BLOCK_GDS := $(PART_OUT)/final.gds

.PHONY: top-floorplan top-place top-cts top-route top-final top-image top-bumps top-ir top-ir-levels top-views

top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-place: $(TOP_OUT)/2_place.odb
top-cts: $(TOP_OUT)/3_cts.odb
top-route: $(TOP_OUT)/4_2_route.odb
top-final: $(TOP_OUT)/final.gds
top-image: runs/efe_top_layout.png
top-ir: $(TOP_OUT)/ir/VDD.txt
top-ir-levels: $(TOP_OUT)/ir/levels.txt

# a new set of partition views rebuilds the top from its floorplan: the stamp changes only with them
$(TOP_OUT)/block_views.md5: top-views
	@mkdir -p $(TOP_OUT)
	@md5sum $(TOP_BLOCK_VIEWS) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
top-views:

# bump list and sign-off's supply sources, for the die that the floorplan derived
TOP_DIE := $(shell sed -n 's/^floorplan: .* die \([0-9.]*\) x \([0-9.]*\) um$$/\1 \2/p' $(TOP_OUT)/floorplan.log 2>/dev/null)
top-bumps:
	test -n "$(TOP_DIE)" || (echo "top-bumps: run top-floorplan first, for the die size"; exit 1)
	python3 scripts/bumps.py --width $(word 1,$(TOP_DIE)) --height $(word 2,$(TOP_DIE))

$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/synth.v $(TOP_OUT)/block_views.md5 flow/stages/floorplan.tcl $(FLOW_LIB) $(TOP_SETUP) \
  $(TOP_DIR)/floorplan.tcl $(TOP_DIR)/pdn.tcl $(TOP_SDC) scripts/bumps.tcl
	BLOCK=$(TOP) $(TOP_OPENROAD) flow/stages/floorplan.tcl > $(TOP_OUT)/floorplan.log 2>&1 || (tail -20 $(TOP_OUT)/floorplan.log; exit 1)
	grep "^floorplan:\|^pdn:\|^stage" $(TOP_OUT)/floorplan.log

$(TOP_OUT)/2_1_global.odb: $(TOP_OUT)/1_floorplan.odb flow/stages/global_place.tcl $(TOP_DIR)/clock.tcl $(TOP_DIR)/layers.tcl
	BLOCK=$(TOP) $(TOP_OPENROAD) flow/stages/global_place.tcl > $(TOP_OUT)/global_place.log 2>&1 || (tail -20 $(TOP_OUT)/global_place.log; exit 1)
	grep "^check:\|^scan chain\|^stage" $(TOP_OUT)/global_place.log

$(TOP_OUT)/2_place.odb: $(TOP_OUT)/2_1_global.odb flow/stages/detail_place.tcl $(TOP_DIR)/eco.tcl
	BLOCK=$(TOP) $(TOP_OPENROAD) flow/stages/detail_place.tcl > $(TOP_OUT)/detail_place.log 2>&1 || (tail -20 $(TOP_OUT)/detail_place.log; exit 1)
	grep "^stage" $(TOP_OUT)/detail_place.log

# the collector is balanced to the partition's tree as its views measured it
TOP_BLOCK_CLOCK := $(PART_OUT)/$(PARTITION)_slow_clock.csv

$(TOP_OUT)/3_cts.odb: $(TOP_OUT)/2_place.odb flow/stages/cts.tcl flow/lib/clock_tree.tcl $(TOP_DIR)/cts.tcl $(TOP_DIR)/groups.tcl $(TOP_BLOCK_CLOCK)
	BLOCK=$(TOP) $(TOP_OPENROAD) flow/stages/cts.tcl > $(TOP_OUT)/cts.log 2>&1 || (tail -20 $(TOP_OUT)/cts.log; exit 1)
	grep "^clock\|^stage" $(TOP_OUT)/cts.log

# the stage, then the top's own repair on its global route: slew and ties, hold in shift, func again, and
# the AXI4-Lite paths one corner a session in func and in shift
$(TOP_OUT)/4_1_grt.odb: $(TOP_OUT)/3_cts.odb flow/stages/grt.tcl $(TOP_DIR)/route.tcl $(TOP_DIR)/grt_repair.tcl
	BLOCK=$(TOP) $(TOP_OPENROAD) flow/stages/grt.tcl > $(TOP_OUT)/grt.log 2>&1 || (tail -20 $(TOP_OUT)/grt.log; exit 1)
	grep "^stage\|^clock\|^global route" $(TOP_OUT)/grt.log
	for step in slew shift func setup_slow hold_fast shift_slow shift_fast; do \
	  BLOCK=$(TOP) STEP=$$step $(TOP_OPENROAD) $(TOP_DIR)/grt_repair.tcl > $(TOP_OUT)/grt_$$step.log 2>&1 || { tail -20 $(TOP_OUT)/grt_$$step.log; exit 1; }; \
	  grep "^stage" $(TOP_OUT)/grt_$$step.log; \
	done

$(TOP_OUT)/4_2_route.odb: $(TOP_OUT)/4_1_grt.odb flow/stages/drt.tcl
	BLOCK=$(TOP) $(TOP_OPENROAD) flow/stages/drt.tcl > $(TOP_OUT)/drt.log 2>&1 || (tail -20 $(TOP_OUT)/drt.log; exit 1)
	grep "^stage" $(TOP_OUT)/drt.log

# hold ECO on the routed database, one corner a session: the nets renamed and extracted, clock leaves
# that stand far from their registers moved to them, the AXI4-Lite registers evened and the core clock's
# setup misses at SS met by delaying their registers' clocks, the hold misses at FF and SS in func and in shift, the
# buffers at SS where setup keeps its margin, the block routed again on the kept guides, and hold at FF
# read back on the new extraction
$(TOP_OUT)/4_3_eco.odb: $(TOP_OUT)/4_2_route.odb $(TOP_DIR)/eco_hold.tcl $(TOP_DIR)/groups.tcl $(TOP_DIR)/eco_balance.tcl $(TOP_DIR)/net_names.tcl
	for step in extract clock balance hold_func hold_shift hold_func_slow hold_shift_slow fix check_func check_shift; do \
	  BLOCK=$(TOP) STEP=$$step $(TOP_OPENROAD) $(TOP_DIR)/eco_hold.tcl > $(TOP_OUT)/eco_hold_$$step.log 2>&1 || { tail -20 $(TOP_OUT)/eco_hold_$$step.log; exit 1; }; \
	  grep "^eco_balance: \(before\|after\|extracted\|balance,\|the gate\|skew\)\|^eco_hold: [a-z_]*,\|^eco_hold: clock leaf\|^eco_hold: .*\(start\|end\|buffers on\|on the ECO\)\|^stage" $(TOP_OUT)/eco_hold_$$step.log; \
	done

# a second round of the hold steps and the fix on the first round's database and extraction, for the
# misses that the first round's estimate left once routed
$(TOP_OUT)/4_4_eco.odb: $(TOP_OUT)/4_3_eco.odb
	for step in hold_func hold_shift hold_func_slow hold_shift_slow fix check_func check_shift; do \
	  BLOCK=$(TOP) STEP=$$step ECO_ROUND=2 $(TOP_OPENROAD) $(TOP_DIR)/eco_hold.tcl > $(TOP_OUT)/eco_hold_2_$$step.log 2>&1 || { tail -20 $(TOP_OUT)/eco_hold_2_$$step.log; exit 1; }; \
	  grep "^eco_hold: [a-z_]*,\|^eco_hold: .*\(start\|end\|buffers on\|on the ECO\)\|^stage" $(TOP_OUT)/eco_hold_2_$$step.log; \
	done

# final.odb, final.def, final.v and the extracted final.spef
$(TOP_OUT)/final.odb: $(TOP_OUT)/4_4_eco.odb flow/stages/finish.tcl flow/stages/eco_swap.tcl $(TOP_DIR)/names.tcl $(TOP_DIR)/net_names.tcl
	BLOCK=$(TOP) ROUTED_STAGE=4_4_eco $(TOP_OPENROAD) flow/stages/finish.tcl > $(TOP_OUT)/finish.log 2>&1 || (tail -20 $(TOP_OUT)/finish.log; exit 1)
	grep "^stage" $(TOP_OUT)/finish.log
	BLOCK=$(TOP) SWAP_CORNER=slow $(TOP_OPENROAD) flow/stages/eco_swap.tcl > $(TOP_OUT)/eco_swap.log 2>&1 || (tail -20 $(TOP_OUT)/eco_swap.log; exit 1)
	grep "^eco\|^stage" $(TOP_OUT)/eco_swap.log
	BLOCK=$(TOP) $(TOP_OPENROAD) $(TOP_DIR)/names.tcl > $(TOP_OUT)/names.log 2>&1 || (tail -20 $(TOP_OUT)/names.log; exit 1)
	grep "^names" $(TOP_OUT)/names.log
	for step in check_func check_shift; do \
	  BLOCK=$(TOP) STEP=$$step CHECK_STAGE=final $(TOP_OPENROAD) $(TOP_DIR)/eco_hold.tcl > $(TOP_OUT)/final_$$step.log 2>&1 || { tail -20 $(TOP_OUT)/final_$$step.log; exit 1; }; \
	  grep "^eco_hold: check" $(TOP_OUT)/final_$$step.log | tail -1; \
	done

# the partition's layout is merged in
$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb scripts/stream_gds.sh
	scripts/stream_gds.sh $(TOP_OUT) $(TOP) $(PART_OUT)/$(PARTITION).lef $(TOP_BLOCK_GDS) > $(TOP_OUT)/stream.log 2>&1 || (tail -20 $(TOP_OUT)/stream.log; exit 1)

# static drop from the bump pads, with the partitions at their estimated power; TOP_IR_STAGE=2_place
# analyses the placed database before the top is finished
TOP_IR_STAGE ?= final
$(TOP_OUT)/ir/VDD.txt: $(TOP_OUT)/$(TOP_IR_STAGE).odb flow/$(TOP)/ir.tcl
	BLOCK=$(TOP) STAGE=$(TOP_IR_STAGE) $(TOP_OPENROAD) flow/$(TOP)/ir.tcl > $(TOP_OUT)/ir.log 2>&1 || (tail -20 $(TOP_OUT)/ir.log; exit 1)
	grep "^ir" $(TOP_OUT)/ir.log

TOP_IMAGE_STAGE ?= final
runs/efe_top_layout.png: $(TOP_OUT)/$(TOP_IMAGE_STAGE).odb flow/$(TOP)/image.tcl flow/$(TOP)/image.py
	BLOCK=$(TOP) STAGE=$(TOP_IMAGE_STAGE) $(TOP_OPENROAD) flow/$(TOP)/image.tcl > $(TOP_OUT)/image.log 2>&1 || (tail -20 $(TOP_OUT)/image.log; exit 1)
	python3 flow/$(TOP)/image.py $(TOP_OUT)/$(TOP_IMAGE_STAGE).boxes $@

# share of each level of the grid in the drop at the partitions' pins, on the floorplan
$(TOP_OUT)/ir/levels.txt: $(TOP_OUT)/1_floorplan.odb flow/$(TOP)/ir_levels.tcl flow/$(TOP)/pdn.tcl
	BLOCK=$(TOP) $(TOP_OPENROAD) flow/$(TOP)/ir_levels.tcl > $(TOP_OUT)/ir_levels.log 2>&1 || (tail -20 $(TOP_OUT)/ir_levels.log; exit 1)
