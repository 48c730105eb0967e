# ECO 1: TABLE READ-BACK
# The change is made on a copy of the RTL and the bench, and on the routed
# 1.1 top. The 1.1 sources, scripts and databases stay as they are.
ECO1_DIR := eco/eco1_table_readback
ECO1 := $(BUILD)/nbf_array_eco1
ECO1_PATCHES := $(ECO1_DIR)/rtl.patch $(wildcard $(ECO1_DIR)/bench.patch)
# The patch changes only the top's own files.
ECO1_RTL := $(filter-out rtl/top/%,$(RTL_nbf_array)) $(patsubst rtl/%,$(ECO1)/src/rtl/%,$(TOP_RTL))

.PHONY: nbf_array_eco1-src
nbf_array_eco1-src:
	@scripts/run_stage $(ECO1)/src scripts/eco_source.sh $(ECO1_PATCHES) $(RTL_nbf_array) $(sort $(wildcard tb/*.sv tb/*/*.sv)) -- \
	  scripts/eco_source.sh $(ECO1)/src $(ECO1_PATCHES)

.PHONY: nbf_array_eco1-synth
nbf_array_eco1-synth: nbf_array_eco1-src nbf_tile-views
	@scripts/run_stage $(ECO1)/synth $(ECO1_RTL) $(SYNTH_INPUTS) $(call level_inputs,nbf_array) -- \
	  $(call level_env,nbf_array,synth) STAGE_DIR=$(ECO1)/synth BLACKBOXES="$(BLACKBOXES_nbf_array)" \
	  RTL_FILES="$(ECO1_RTL)" SDC_FILE=constraints/nbf_array.flow.sdc $(SYNTH_COMMAND)

# The cones whose logic the patch changes, as cells and connections for the
# router. Inside the changed modules every cone that synthesis built
# differently is taken.
ECO1_SCOPE := u_host.u_ahb_slave. u_host.u_regs. u_table.
ECO1_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS_nbf_array)
ECO1_LIBERTY := $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz $(KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz))

.PHONY: nbf_array_eco1-cones
nbf_array_eco1-cones: nbf_array_eco1-synth nbf_array-synth
	@scripts/run_stage $(ECO1)/cones $(BUILD)/nbf_array/synth/nbf_array.v $(ECO1)/synth/nbf_array.v scripts/eco_cones.py -- \
	  python3 scripts/eco_cones.py --old $(BUILD)/nbf_array/synth/nbf_array.v --new $(ECO1)/synth/nbf_array.v \
	  --lef $(ECO1_LEFS) --liberty $(ECO1_LIBERTY) --scope $(ECO1_SCOPE) --prefix eco1_ \
	  --out $(ECO1)/cones/changes.tsv --report $(ECO1)/cones/report.txt

# The routed and repaired 1.1 top is the start.
.PHONY: nbf_array_eco1-layout
nbf_array_eco1-layout: nbf_array_eco1-cones nbf_array-$(call last_stage,nbf_array)
	@scripts/run_stage $(ECO1)/layout $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.odb \
	  $(ECO1)/cones/changes.tsv $(ECO1_DIR)/layout.tcl flow/common/session.tcl scripts/scan_stitch.tcl scripts/scan_top.tcl \
	  $(PNR_INPUTS) $(call level_inputs,nbf_array) -- \
	  $(call level_env,nbf_array,eco1) STAGE_DIR=$(ECO1)/layout \
	  IN_DB=$(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.odb ECO_CHANGES=$(ECO1)/cones/changes.tsv \
	  $(PNR_COMMAND) $(ECO1_DIR)/layout.tcl
ECO1_LAST := $(ECO1)/layout

# GDS
.PHONY: nbf_array_eco1-gds
nbf_array_eco1-gds: nbf_array_eco1-layout nbf_tile-gds
	@scripts/run_stage $(ECO1)/gds $(ECO1_LAST)/nbf_array.def scripts/gds_stream.py $(MACRO_LEFS_nbf_array) $(MACRO_GDS_nbf_array) -- \
	  $(GDS_PYTHON) scripts/gds_stream.py --def $(ECO1_LAST)/nbf_array.def --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(MACRO_LEFS_nbf_array) --gds $(KIT_GDS) $(MACRO_GDS_nbf_array) \
	  --allow-empty '$(GDS_EMPTY_nbf_array)' --out $(ECO1)/gds/nbf_array.gds

# EQUIVALENCE
# The final netlist against the patched RTL, and against the netlist that
# synthesis made of it.
eco1_equiv_env = LEVEL=nbf_array NETLIST=$(ECO1_LAST)/nbf_array.v HINTS=$(ECO1)/synth/stages \
  BLACKBOXES="$(BLACKBOXES_nbf_array)" MACRO_LIBS_SS="$(MACRO_LIBS_SS_nbf_array)" CLOCK_SDC=constraints/nbf_array.func.sdc

.PHONY: nbf_array_eco1-equiv nbf_array_eco1-equiv-synth
nbf_array_eco1-equiv: nbf_array_eco1-layout
	@scripts/run_stage $(ECO1)/equiv $(ECO1_LAST)/nbf_array.v $(ECO1)/src/inputs.txt $(EQUIV_INPUTS) $(call level_inputs,nbf_array) -- \
	  $(eco1_equiv_env) STAGE_DIR=$(ECO1)/equiv RTL_FILES="$(ECO1_RTL)" $(EQUIV_COMMAND)

nbf_array_eco1-equiv-synth: nbf_array_eco1-layout
	@scripts/run_stage $(ECO1)/equiv_synth $(ECO1_LAST)/nbf_array.v $(ECO1)/synth/nbf_array.v $(EQUIV_INPUTS) $(call level_inputs,nbf_array) -- \
	  $(eco1_equiv_env) STAGE_DIR=$(ECO1)/equiv_synth RTL_FILES=$(ECO1)/synth/nbf_array.v $(EQUIV_COMMAND)

# OWN CHECKS ON THE ECO TOP
# The checks of the 1.1 top, pointed at the ECO's netlist, DEF and SPEF.
.PHONY: nbf_array_eco1-check nbf_array_eco1-scan-shift nbf_array_eco1-reset-x nbf_array_eco1-latency \
  nbf_array_eco1-flat-timing nbf_array_eco1-vt-mix nbf_array_eco1-spine nbf_array_eco1-clock-report nbf_array_eco1-census
nbf_array_eco1-check: nbf_array_eco1-layout
	@$(MAKE) --no-print-directory nbf_array-check CHECK_DEF=$(ECO1_LAST)/nbf_array.def CHECK_DIR=$(ECO1)/check

nbf_array_eco1-scan-shift: nbf_array_eco1-layout
	@$(MAKE) --no-print-directory nbf_array-scan-shift SCAN_SHIFT_NETLIST=$(ECO1_LAST)/nbf_array.v SCAN_SHIFT_DIR=$(ECO1)/scan_shift

nbf_array_eco1-reset-x: nbf_array_eco1-layout
	@$(MAKE) --no-print-directory nbf_array-reset-x NETLIST=1 SIM_ARRAY_NETLIST=$(ECO1_LAST)/nbf_array.v SIM_CHECK_ROOT=$(ECO1)/checks

nbf_array_eco1-latency: nbf_array_eco1-layout
	@$(MAKE) --no-print-directory nbf_array-latency NETLIST=1 SIM_ARRAY_NETLIST=$(ECO1_LAST)/nbf_array.v SIM_CHECK_ROOT=$(ECO1)/checks

nbf_array_eco1-flat-timing: nbf_array_eco1-layout
	@$(MAKE) --no-print-directory nbf_array-flat-timing FLAT_TIMING_DIR=$(ECO1)/flat_timing \
	  FLAT_TIMING_TOP_NETLIST=$(ECO1_LAST)/nbf_array.v FLAT_TIMING_TOP_SPEF=$(ECO1_LAST)/nbf_array.spef

nbf_array_eco1-vt-mix: nbf_array_eco1-layout
	@$(MAKE) --no-print-directory vt-mix VT_MIX_DIR=$(ECO1)/vt_mix \
	  VT_MIX_NETLISTS="$(BUILD)/nbf_tile/$(call last_stage,nbf_tile)/nbf_tile.v $(ECO1_LAST)/nbf_array.v"

nbf_array_eco1-spine: nbf_array_eco1-layout
	@$(MAKE) --no-print-directory nbf_array-spine SPINE_DIR=$(ECO1)/spine SPINE_DEF=$(ECO1_LAST)/nbf_array.def \
	  SPINE_SPEF=$(ECO1_LAST)/nbf_array.spef

nbf_array_eco1-clock-report: nbf_array_eco1-layout
	@mkdir -p $(ECO1)/clock_report
	@LEVEL=nbf_array CORNER=SS DB=$(ECO1_LAST)/nbf_array.odb SPEF=$(ECO1_LAST)/nbf_array.spef \
	  MACRO_LIBS="$(MACRO_LIBS_SS_nbf_array)" OUT_DIR=$(ECO1)/clock_report $(PNR_COMMAND) scripts/clock_tree_report.tcl \
	  > $(ECO1)/clock_report/run.log 2>&1 \
	  || { tail -n 5 $(ECO1)/clock_report/run.log >&2; echo "clock report failed" >&2; exit 1; }
	@cat $(ECO1)/clock_report/clock_tree.txt
	@if [ -f $(BUILD)/signoff/nbf_array_eco1/power/instances.tsv ]; then \
	  python3 scripts/clock_power.py --power $(BUILD)/signoff/nbf_array_eco1/power/instances.tsv \
	    --cells $(ECO1)/clock_report/clock_cells.tsv --out $(ECO1)/clock_report/clock_power.txt; \
	else echo "no sign-off power table for nbf_array_eco1: clock power left out"; fi

nbf_array_eco1-census: nbf_array_eco1-layout
	@python3 scripts/cell_census.py --synth $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.v \
	  --routed $(ECO1_LAST)/nbf_array.v --lef $(MACRO_LEFS_nbf_array) --tsv $(ECO1)/census.tsv

# The [frozen] table of the ECO's sign-off configuration, with the cells
# that the ECO removed. It is committed, and sign-off fails when it no
# longer matches the layout.
.PHONY: nbf_array_eco1-frozen
nbf_array_eco1-frozen: nbf_array_eco1-layout
	@python3 scripts/frozen_except.py --start $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.def \
	  --removed $(ECO1_LAST)/removed_cells.txt --added-flops 'u_host.u_regs.tbl_select*' \
	  --command 'make nbf_array_eco1-frozen' --out signoff/nbf_array_eco1.frozen.toml

# PLANTED TABLE FAULT
# One word of table SRAM 5 is inverted in its array from the bench, and
# only the read-back with TABLE_SEL at 5 may show it. The sign-off command
# does not let a bench look inside the design, so this run is our own, with
# the bench built with TABLE_FAULT defined. The kit's SRAM model ORs a write
# into the old word, which is taken out of a copy of it, as sign-off does.
.PHONY: nbf_array_eco1-table-fault
nbf_array_eco1-table-fault: nbf_array_eco1-src
	@mkdir -p $(ECO1)/table_fault
	@sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(SIM_SRAM_MODEL) \
	  > $(ECO1)/table_fault/fakeram_256x128.v
	@grep -q 'mem\[addr_in\] <= wd_in;' $(ECO1)/table_fault/fakeram_256x128.v \
	  || { echo "the SRAM model's write was not found in $(SIM_SRAM_MODEL)" >&2; exit 1; }
	@python3 scripts/sim_cells.py --kit $(SIM_CELL_MODELS) --used-in $(ECO1_RTL) --out $(ECO1)/table_fault/cells.v \
	  > $(ECO1)/table_fault/cells.log 2>&1 || { cat $(ECO1)/table_fault/cells.log >&2; exit 1; }
	@start=$$SECONDS; status=0; \
	  $(SIM_COMMAND) $(ECO1_RTL) $(ECO1)/table_fault/fakeram_256x128.v $(ECO1)/table_fault/cells.v \
	    $(ECO1)/src/tb/nbf_array_tb.sv --top nbf_array_tb +define+TABLE_FAULT +test=table_fault \
	    +cases=tests/cases +period_ns=0.68 > $(ECO1)/table_fault/sim.log 2>&1 || status=$$?; \
	  grep -E '^table SRAM|^BENCH' $(ECO1)/table_fault/sim.log; \
	  echo "table fault: $$((SECONDS - start)) s, log in $(ECO1)/table_fault/sim.log"; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ECO1)/table_fault/sim.log \
	    || grep -q '^BENCH FAIL' $(ECO1)/table_fault/sim.log; then echo "nbf_array_eco1-table-fault failed" >&2; exit 1; fi
