# EMPTY JOB AT THE HEAD OF AN IMPORT BUFFER
# The locked bench runs the empty_head case (tests/empty_head, as its test
# short_jobs) on the RTL and on a copy of the RTL with one fault: the
# streamer takes the empty bit of the buffer's first entry for every entry
# that it reads after another (current_empty from ahead_empty[0] only). The
# run must pass on the RTL and fail on the copy. The sign-off command draws
# its own mutants, which need not hold this one, so this run is our own.
EMPTY_HEAD_DIR := $(BUILD)/nbf_array/empty_head_fault
EMPTY_HEAD_GOOD := assign current_empty = read_q ? ahead_empty[1] : ahead_empty[0];
EMPTY_HEAD_BAD := assign current_empty = read_q ? ahead_empty[0] : ahead_empty[0];
.PHONY: nbf_array-empty-head-fault
nbf_array-empty-head-fault:
	@mkdir -p $(EMPTY_HEAD_DIR)
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(SIM_SRAM_MODEL) \
	  > $(EMPTY_HEAD_DIR)/fakeram_256x128.v
	@grep -q 'mem\[addr_in\] <= wd_in;' $(EMPTY_HEAD_DIR)/fakeram_256x128.v \
	  || { echo "the SRAM model's write was not found in $(SIM_SRAM_MODEL)" >&2; exit 1; }
	@test "$$(grep -cF '$(EMPTY_HEAD_GOOD)' rtl/top/nbf_streamer.sv)" = 1 \
	  || { echo "the streamer's current_empty line was not found once in rtl/top/nbf_streamer.sv" >&2; exit 1; }
	@sed 's/$(subst [,\[,$(subst ],\],$(EMPTY_HEAD_GOOD)))/$(EMPTY_HEAD_BAD)/' rtl/top/nbf_streamer.sv \
	  > $(EMPTY_HEAD_DIR)/nbf_streamer.sv
	@test "$$(grep -cF '$(EMPTY_HEAD_BAD)' $(EMPTY_HEAD_DIR)/nbf_streamer.sv)" = 1 \
	  || { echo "the fault was not made in $(EMPTY_HEAD_DIR)/nbf_streamer.sv" >&2; exit 1; }
	@python3 scripts/sim_cells.py --kit $(SIM_CELL_MODELS) --used-in $(RTL_nbf_array) --out $(EMPTY_HEAD_DIR)/cells.v \
	  > $(EMPTY_HEAD_DIR)/cells.log 2>&1 || { cat $(EMPTY_HEAD_DIR)/cells.log >&2; exit 1; }
	@start=$$SECONDS; \
	  for run in rtl fault; do \
	    if [ $$run = rtl ]; then design="$(RTL_nbf_array)"; \
	    else design="$(filter-out rtl/top/nbf_streamer.sv,$(RTL_nbf_array)) $(EMPTY_HEAD_DIR)/nbf_streamer.sv"; fi; \
	    status=0; \
	    $(SIM_COMMAND) $$design $(EMPTY_HEAD_DIR)/fakeram_256x128.v $(EMPTY_HEAD_DIR)/cells.v \
	      tb/nbf_array_tb.sv --top nbf_array_tb +test=short_jobs +cases=tests/empty_head +period_ns=0.68 \
	      > $(EMPTY_HEAD_DIR)/$$run.log 2>&1 || status=$$?; \
	    if grep -q '^BENCH FAIL' $(EMPTY_HEAD_DIR)/$$run.log; then verdict=fail; \
	    elif [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(EMPTY_HEAD_DIR)/$$run.log; then verdict=pass; \
	    else verdict=none; fi; \
	    echo "$$run: $$(grep -m 1 '^BENCH' $(EMPTY_HEAD_DIR)/$$run.log || echo 'no BENCH line') (exit $$status)"; \
	    eval "verdict_$$run=$$verdict"; \
	  done; \
	  echo "empty head fault: $$((SECONDS - start)) s, logs in $(EMPTY_HEAD_DIR)"; \
	  if [ $$verdict_rtl != pass ]; then echo "nbf_array-empty-head-fault failed: the run does not pass on the RTL" >&2; exit 1; fi; \
	  if [ $$verdict_fault != fail ]; then echo "nbf_array-empty-head-fault failed: the run does not fail with the fault" >&2; exit 1; fi
