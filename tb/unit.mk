# unit benches of the collector's frame-number order and its counters, outside the sign-off runs
UNIT_OUT := $(BUILD)/unit
UNIT_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 -CFLAGS -O1
UNIT_BENCHES := efe_order_tb efe_count_tb

.PHONY: unit-benches unit-benches-fail

UNIT_BUILD = @mkdir -p $(dir $@) && $(UNIT_VERILATOR) --Mdir $(dir $@) --top-module $(notdir $(<:.sv=)) -o bench $^ \
  > $(dir $@)build.log 2>&1 || (grep "%Error" $(dir $@)build.log | head -20; exit 1)

$(UNIT_OUT)/efe_order_tb/bench: tb/unit/efe_order_tb.sv rtl/efe_error_log.v rtl/efe_col_older.v rtl/efe_col_less.v
	$(UNIT_BUILD)

$(UNIT_OUT)/efe_count_tb/bench: tb/unit/efe_count_tb.sv rtl/efe_col_histogram.v rtl/efe_col_increment.v rtl/efe_col_counter.v \
  rtl/efe_axil_slave.v
	$(UNIT_BUILD)

unit-benches: $(foreach bench,$(UNIT_BENCHES),$(UNIT_OUT)/$(bench)/bench)
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  $(UNIT_OUT)/$$bench/bench > $(UNIT_OUT)/$$bench.log 2>&1; \
	  grep -h "^UNIT\|^ERROR" $(UNIT_OUT)/$$bench.log; \
	  grep -q "^UNIT PASS" $(UNIT_OUT)/$$bench.log || failed=$$((failed + 1)); \
	done; \
	echo "unit-benches: $$(( $(words $(UNIT_BENCHES)) - failed )) passed, $$failed failed"; test $$failed -eq 0

# each bench with one expected value made wrong must fail
unit-benches-fail: $(foreach bench,$(UNIT_BENCHES),$(UNIT_OUT)/$(bench)/bench)
	@missed=0; for bench in $(UNIT_BENCHES); do \
	  $(UNIT_OUT)/$$bench/bench +bad > $(UNIT_OUT)/$$bench.bad.log 2>&1; \
	  grep -h "^ERROR" $(UNIT_OUT)/$$bench.bad.log | head -2; \
	  if grep -q "^UNIT FAIL" $(UNIT_OUT)/$$bench.bad.log; then echo "$$bench: caught the wrong expected value"; \
	  else echo "$$bench: MISSED the wrong expected value"; missed=$$((missed + 1)); fi; \
	done; test $$missed -eq 0
