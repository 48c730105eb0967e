# FLAT TIMING
# The routed top with every tile timed through its own routed netlist and
# extracted wires, one session for each corner and mode. FLAT_TIMING_DIR
# and the FLAT_TIMING_ variables below point it at other files or limits.
FLAT_TIMING_DIR ?= $(BUILD)/nbf_array/flat_timing
FLAT_TIMING_SKEW_LIMIT ?= 120
FLAT_TIMING_UNANNOTATED ?= 0
FLAT_TIMING_TILE_DB ?= $(BUILD)/nbf_tile/$(call last_stage,nbf_tile)/nbf_tile.odb
FLAT_TIMING_TILE_NETLIST ?= $(BUILD)/nbf_tile/$(call last_stage,nbf_tile)/nbf_tile.v
FLAT_TIMING_TOP_NETLIST ?= $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.v
FLAT_TIMING_TOP_SPEF ?= $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.spef
FLAT_TIMING_RUNS := SS_func SS_shift FF_func FF_shift

flat_timing_env = OUT_DIR=$(FLAT_TIMING_DIR) TILE_SPEF=$(FLAT_TIMING_DIR)/nbf_tile.spef \
  TILE_NETLIST=$(FLAT_TIMING_TILE_NETLIST) TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) TOP_SPEF=$(FLAT_TIMING_TOP_SPEF) \
  SRAM_LIB=$(KIT)/lib/NLDM/fakeram_256x128.lib SKEW_LIMIT=$(FLAT_TIMING_SKEW_LIMIT) \
  UNANNOTATED_LIMIT=$(FLAT_TIMING_UNANNOTATED)

# The tile's wires are extracted first, then each run writes its report and
# a row of the summary. A run that fails still lets the others run.
.PHONY: nbf_array-flat-timing
nbf_array-flat-timing: nbf_tile-$(call last_stage,nbf_tile) nbf_array-$(call last_stage,nbf_array)
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/*.row $(FLAT_TIMING_DIR)/summary.txt
	@OUT_DIR=$(FLAT_TIMING_DIR) TILE_DB=$(FLAT_TIMING_TILE_DB) TILE_SPEF=$(FLAT_TIMING_DIR)/nbf_tile.spef \
	  $(PNR_COMMAND) scripts/flat_timing.tcl > $(FLAT_TIMING_DIR)/extract.log 2>&1 \
	  || { grep -E '^Error|^\[ERROR' $(FLAT_TIMING_DIR)/extract.log >&2; \
	  echo "tile extraction failed, log in $(FLAT_TIMING_DIR)/extract.log" >&2; exit 1; }
	@status=0; lines="corner mode setup_wns_ps setup_tns_ps setup_violators hold_wns_ps hold_tns_ps hold_violators skew_ps result seconds"; \
	for run in $(FLAT_TIMING_RUNS); do \
	  start=$$SECONDS; \
	  CORNER=$${run%_*} MODE=$${run#*_} $(flat_timing_env) $(PNR_COMMAND) scripts/flat_timing.tcl \
	    > $(FLAT_TIMING_DIR)/$$run.log 2>&1 || status=1; \
	  row=$$(cat $(FLAT_TIMING_DIR)/$$run.row 2>/dev/null || echo "$${run%_*} $${run#*_} - - - - - - - no_result"); \
	  lines+=$$'\n'"$$row $$((SECONDS - start))"; \
	done; \
	echo "$$lines" | column -t > $(FLAT_TIMING_DIR)/summary.txt; \
	cat $(FLAT_TIMING_DIR)/summary.txt; \
	if [ $$status -ne 0 ]; then \
	  grep -hE '^Error|^\[ERROR' $(foreach run,$(FLAT_TIMING_RUNS),$(FLAT_TIMING_DIR)/$(run).log) >&2 || true; \
	  echo "flat timing failed, reports and logs in $(FLAT_TIMING_DIR)" >&2; exit 1; \
	fi
