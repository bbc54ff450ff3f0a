# hand-off views of both finished levels, and the analyses that the hand-off needs
HANDOFF := $(BUILD)/handoff
HANDOFF_OPENROAD := THREADS=3 openroad -threads 3 -exit -no_init
HANDOFF_CORNERS := slow typical fast

.PHONY: views ir-drop ir-drop-fails bist-netlist bist-netlist-fails

# the views are written again wherever they are older than their level's final database; the recipe
# reads the databases as they stand and never starts the flow, so a stale stamp cannot rebuild a level
views: partition-views
	@for level in $(PARTITION) $(TOP); do \
	  test -f $(BUILD)/$$level/final.odb || { echo "views: no $(BUILD)/$$level/final.odb"; exit 1; }; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  if [ ! -s $(TOP_OUT)/$(TOP)_$$corner.lib ] || [ $(TOP_OUT)/final.odb -nt $(TOP_OUT)/$(TOP)_$$corner.lib ]; then \
	    BLOCK=$(TOP) STAGE=final CORNER=$$corner $(HANDOFF_OPENROAD) flow/stages/views.tcl > $(TOP_OUT)/views_$$corner.log 2>&1 \
	      || { tail -20 $(TOP_OUT)/views_$$corner.log; exit 1; }; \
	    grep "^views" $(TOP_OUT)/views_$$corner.log; \
	  fi; \
	done
	@for level in $(PARTITION) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  for mode in $(MODES); do \
	    sdc=$(HANDOFF)/$$level/$${level}_$$mode.sdc; \
	    if [ ! -s $$sdc ] || [ $(BUILD)/$$level/final.odb -nt $$sdc ] || [ constraints/$${level}_$$mode.sdc -nt $$sdc ]; then \
	      BLOCK=$$level MODE=$$mode OUTPUT=$(HANDOFF)/$$level $(HANDOFF_OPENROAD) scripts/handoff_views.tcl \
	        > $(HANDOFF)/$$level/views_$$mode.log 2>&1 || { tail -20 $(HANDOFF)/$$level/views_$$mode.log; exit 1; }; \
	      grep "^handoff_views" $(HANDOFF)/$$level/views_$$mode.log; \
	    fi; \
	  done; \
	done
	@python3 scripts/handoff_collect.py --build $(BUILD) --out $(HANDOFF)

# static drop at 1.25 times the peak window's power, both levels; the map of the worst net goes to runs/
IR_IMAGE ?= runs/ir_drop_1p25.png

ir-drop:
	@python3 scripts/ir_drop.py --out $(CHECKS)/ir --image $(IR_IMAGE)

# a partition fed at every tenth source point must drop further than at all of them
ir-drop-fails:
	@python3 scripts/ir_drop.py --out $(CHECKS)/bad/ir --sparse 10 --only efe_partition > $(CHECKS)/ir_drop_bad.log 2>&1; \
	grep "^ir_drop\|^efe_partition" $(CHECKS)/ir_drop_bad.log; \
	python3 scripts/ir_drop.py --out $(CHECKS)/ir --reuse --only efe_partition > $(CHECKS)/ir_drop_good.log 2>&1; \
	bad=$$(sed -n 's/^efe_partition  VSS *[0-9.]* *\([0-9.]*\) .*/\1/p' $(CHECKS)/ir_drop_bad.log); \
	good=$$(sed -n 's/^efe_partition  VSS *[0-9.]* *\([0-9.]*\) .*/\1/p' $(CHECKS)/ir_drop_good.log); \
	test -n "$$bad" -a -n "$$good" || (echo "ir-drop-fails: FAIL, no VSS figure"; exit 1); \
	if python3 -c "import sys; sys.exit(0 if $$bad > $$good else 1)"; then \
	  echo "ir-drop-fails: PASS, VSS $$bad% with a tenth of the sources against $$good%"; \
	else echo "ir-drop-fails: FAIL, VSS $$bad% with a tenth of the sources against $$good%"; exit 1; fi

# memory BIST on the final netlists of both levels at 1.0 GHz, then one stuck-at fault in one macro
bist-netlist:
	@python3 scripts/bist_netlist.py --out $(CHECKS)/bist_netlist

# the same fault with another partition's bit expected
bist-netlist-fails:
	@if python3 scripts/bist_netlist.py --out $(CHECKS)/bad/bist_netlist --expect-bit 30 > $(CHECKS)/bist_netlist_bad.log 2>&1; then \
	  echo "bist-netlist-fails: FAIL, the wrong BIST_FAIL bit passed"; exit 1; fi; \
	grep "^bist_netlist" $(CHECKS)/bist_netlist_bad.log; \
	grep -q "expected 0x0000000040000000" $(CHECKS)/bist_netlist_bad.log && echo "bist-netlist-fails: PASS, the wrong bit was caught"
