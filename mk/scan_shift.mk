# SCAN SHIFT
# Every chain of a routed netlist, the top's with its tiles' netlists, shifts
# a known sequence in simulation and must return it after exactly as many
# cycles as its trace through the netlist counts flops. SCAN_SHIFT_NETLIST,
# SCAN_SHIFT_TILE_NETLIST and SCAN_SHIFT_DIR point one level's run at other
# files, and SCAN_SHIFT_PLUSARGS=+resets_asserted shifts with the resets low.
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_PLUSARGS ?=
scan_shift_dir = $(or $(SCAN_SHIFT_DIR),$(BUILD)/$(1)/scan_shift)
scan_shift_netlist = $(or $(SCAN_SHIFT_NETLIST),$(BUILD)/$(1)/$(call last_stage,$(1))/$(1).v)
scan_shift_tile = $(or $(SCAN_SHIFT_TILE_NETLIST),$(BUILD)/nbf_tile/$(call last_stage,nbf_tile)/nbf_tile.v)
SCAN_SHIFT_MACROS_nbf_array = --macro-netlist $(scan_shift_tile) --macro-model $(KIT)/verilog/fakeram_256x128.v

define scan_shift_rule
.PHONY: $(1)-scan-shift
$(1)-scan-shift: $(1)-$(call last_stage,$(1))
	@mkdir -p $(call scan_shift_dir,$(1))
	@python3 scripts/scan_shift.py --top $(1) --netlist $(call scan_shift_netlist,$(1)) $(SCAN_SHIFT_MACROS_$(1)) \
	  --kit $(KIT) --bench tb/scan/scan_shift_tb.sv --out $(call scan_shift_dir,$(1))
	@start=$$$$SECONDS; status=0; \
	  $(SIM_COMMAND) -f $(call scan_shift_dir,$(1))/files.f --top tb --seed $(SCAN_SHIFT_SEED) $(SCAN_SHIFT_PLUSARGS) \
	    > $(call scan_shift_dir,$(1))/sim.log 2>&1 || status=$$$$?; \
	  grep -E '^(PASS|FAIL) ' $(call scan_shift_dir,$(1))/sim.log || true; \
	  chains=$$$$(grep -c '^chain' $(call scan_shift_dir,$(1))/chains.txt || true); \
	  passed=$$$$(grep -c '^PASS ' $(call scan_shift_dir,$(1))/sim.log || true); \
	  echo "$(1) scan shift: $$$$passed of $$$$chains chains pass, $$$$((SECONDS - start)) s"; \
	  if [ $$$$status -ne 0 ] || [ "$$$$chains" -eq 0 ] || [ "$$$$passed" -ne "$$$$chains" ]; then \
	    echo "$(1)-scan-shift failed, log in $(call scan_shift_dir,$(1))/sim.log" >&2; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call scan_shift_rule,$(level))))
