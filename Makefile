SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

BUILD := build
KIT := $(FLOW_HOME)/platforms/asap7
LEVEL ?= nbf_tile
VIEWS_FROM ?=

# The build folder may be a link into a cache that is not there yet.
$(shell [ -d $(BUILD) ] || mkdir -p "$$(readlink $(BUILD) || echo $(BUILD))")

# RTL
COMMON_RTL := rtl/common/nbf_pkg.sv rtl/common/clock_gate.sv rtl/common/sync_2ff.sv
TILE_RTL := $(sort $(wildcard rtl/tile/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
RTL_nbf_tile := $(COMMON_RTL) $(TILE_RTL)
RTL_nbf_array := $(COMMON_RTL) rtl/common/sram_256x128.sv $(TILE_RTL) $(TOP_RTL)

# MACROS
TILE_VIEWS := $(BUILD)/nbf_tile/views
BLACKBOXES_nbf_array := nbf_tile
MACRO_LIBS_SS_nbf_array := $(TILE_VIEWS)/nbf_tile_ss.lib $(KIT)/lib/NLDM/fakeram_256x128.lib
MACRO_LIBS_FF_nbf_array := $(TILE_VIEWS)/nbf_tile_ff.lib $(KIT)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS_nbf_array := $(TILE_VIEWS)/nbf_tile.lef $(KIT)/lef/fakeram_256x128.lef
LEVEL_DEPS_nbf_array := nbf_tile-views

# STAGES
# A level runs those layout stages, in this order, whose script exists.
STAGE_ORDER := setup floorplan pdn place cts route eco
stages = $(foreach stage,$(STAGE_ORDER),$(if $(wildcard flow/$(1)/$(stage).tcl),$(stage)))
last_stage = $(lastword synth $(call stages,$(1)))

# Inputs that every stage of a level hashes besides its own script and database.
level_inputs = tools/tools.mk flow/common/kit.tcl $(wildcard constraints/$(1).*.sdc) \
  $(MACRO_LIBS_SS_$(1)) $(MACRO_LIBS_FF_$(1)) $(MACRO_LEFS_$(1))
level_env = LEVEL=$(1) STAGE=$(2) STAGE_DIR=$(BUILD)/$(1)/$(2) \
  MACRO_LIBS_SS="$(MACRO_LIBS_SS_$(1))" MACRO_LIBS_FF="$(MACRO_LIBS_FF_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))"

define synth_rule
.PHONY: $(1)-synth
$(1)-synth: $(LEVEL_DEPS_$(1))
	@scripts/run_stage $(BUILD)/$(1)/synth $(RTL_$(1)) $(SYNTH_INPUTS) $(call level_inputs,$(1)) -- \
	  $(call level_env,$(1),synth) BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$(RTL_$(1))" \
	  SDC_FILE=constraints/$(1).flow.sdc $(SYNTH_COMMAND)
endef

# The setup stage reads the netlist, every later one the database before it.
stage_input = $(if $(filter synth,$(2)),NETLIST=$(BUILD)/$(1)/synth/$(1).v,IN_DB=$(BUILD)/$(1)/$(2)/$(1).odb)

define pnr_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(3)
	@scripts/run_stage $(BUILD)/$(1)/$(2) $(lastword $(subst =, ,$(call stage_input,$(1),$(3)))) \
	  flow/$(1)/$(2).tcl flow/common/session.tcl flow/common/routing.tcl $(wildcard flow/common/$(2).tcl scripts/scan_*.tcl) $(PNR_INPUTS) $(call level_inputs,$(1)) -- \
	  $(call level_env,$(1),$(2)) $(call stage_input,$(1),$(3)) $(PNR_COMMAND) flow/$(1)/$(2).tcl
endef

define chain_rules
$(eval previous := synth)
$(foreach stage,$(call stages,$(1)),$(eval $(call pnr_rule,$(1),$(stage),$(previous)))$(eval previous := $(stage)))
endef

# Views are written in one session for each corner.
# Views come from the last stage unless VIEWS_FROM names another.
views_from = $(or $(VIEWS_FROM),$(lastword synth $(call stages,$(1))))
define views_rule
.PHONY: $(1)-views
$(1)-views: $(1)-$(call views_from,$(1))
	@scripts/run_stage $(BUILD)/$(1)/views $(BUILD)/$(1)/$(call views_from,$(1))/$(1).odb \
	  flow/$(1)/views.tcl flow/common/session.tcl $(PNR_INPUTS) $(call level_inputs,$(1)) -- \
	  bash -c '$(foreach corner,SS TT FF,$(call level_env,$(1),views) CORNER=$(corner) \
	  IN_DB=$(BUILD)/$(1)/$(call views_from,$(1))/$(1).odb $(PNR_COMMAND) flow/$(1)/views.tcl &&) true'
endef

LEVELS := nbf_tile nbf_array
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))
$(foreach level,$(LEVELS),$(call chain_rules,$(level)))
$(foreach level,$(LEVELS),$(if $(wildcard flow/$(level)/views.tcl),$(eval $(call views_rule,$(level)))))

# SHORT NAMES
.PHONY: all synth setup floorplan pdn place cts route eco views
all: nbf_tile-views nbf_array-$(lastword synth $(call stages,nbf_array))
synth setup floorplan pdn place cts route eco views: %: $(LEVEL)-%
tile-%: nbf_tile-% ;
top-%: nbf_array-% ;

# PICTURES
PICTURE_FROM ?= place
PICTURE_RESOLUTION ?= 0.1
PICTURE ?= $(BUILD)/$(LEVEL)/$(PICTURE_FROM)/$(LEVEL).png
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(MACRO_LEFS_$(LEVEL))" DEF=$(BUILD)/$(LEVEL)/$(PICTURE_FROM)/$(LEVEL).def \
	  IMAGE=$(PICTURE) RESOLUTION=$(PICTURE_RESOLUTION) \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(BUILD)/$(LEVEL)/$(PICTURE_FROM)/picture.log

# The README's floorplan of the routed top: outline, tiles, SRAMs by role,
# placement density and the clock trunk, without wiring.
.PHONY: doc-picture
doc-picture: nbf_array-$(call last_stage,nbf_array)
	scripts/floorplan_picture.py --def $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.def \
	  --lef $(TILE_VIEWS)/nbf_tile.lef $(KIT)/lef/fakeram_256x128.lef --out doc/images/nbf_array.svg
	magick doc/images/nbf_array.svg doc/images/nbf_array.png

.PHONY: clean help
clean:
	rm -rf $(BUILD)/$(LEVEL)

help:
	@echo "make                      tile to placement and views, then the top's stages"
	@echo "make STAGE LEVEL=NAME     one stage and those before it; NAME is nbf_tile (default) or nbf_array"
	@echo "make tile-STAGE           the same for nbf_tile, and top-STAGE for nbf_array"
	@echo "                          stages: synth $(STAGE_ORDER) views (whichever have a script)"
	@echo "make tile-views VIEWS_FROM=floorplan"
	@echo "                          LEF and Liberty views of the tile from its floorplan"
	@echo "make picture LEVEL=NAME PICTURE_FROM=STAGE"
	@echo "                          a picture of a stage's layout, placement by default"
	@echo "make doc-picture          the README's floorplan of the routed top, doc/images/nbf_array.svg and .png"
	@echo "make clean LEVEL=NAME     remove build/NAME"
	@echo "make tool-versions        versions of the tools in tools/"
	@echo "make LEVEL-scan-shift     shift a known sequence through every scan chain of the routed netlist"
	@echo "make nbf_tile-reset-x     tile control outputs after a reset from X; NETLIST=1 for the routed netlist"
	@echo "make nbf_array-reset-x    the same for the top and every tile in it; NETLIST=1 too"
	@echo "make nbf_array-latency    broadcast (6) and table (7) spine latencies at every tile; NETLIST=1 too"
	@echo "make nbf_array-table-fault"
	@echo "                          a word planted wrong in table SRAM 5 must show in the host's read-back"
	@echo "make nbf_array-empty-head-fault"
	@echo "                          the empty_head run must pass on the RTL and fail with the streamer fault"
	@echo "make nbf_array-flat-timing"
	@echo "                          setup, hold and core_clk skew across both routed levels at SS and FF"
	@echo "make vt-mix               SLVT share of each level's routed netlist and of the whole"
	@echo "make doc-spine            doc/spine_report.rst from the routed top"
	@echo "make nbf_array-read-path"
	@echo "                          slack at SS from each table SRAM to the host read register, and at the ports"
	@echo "make LEVEL-census         cells that layout added to a level, by purpose"
	@echo "make LEVEL-clock-report   clock arrival by tree role, gates against their registers, clock power by role"
	@echo "make nbf_array-power-breakdown"
	@echo "                          the top's own cells and power by purpose, from the sign-off power table"
	@echo "make handoff              every view for chip integration in build/handoff, with MANIFEST.tsv"
	@echo "make ci                   every check that CI runs (scripts/ci.sh)"
	@echo "make signoff              every level to GDS, the sign-off command on each, and our own checks"
	@echo "A stage runs again when the content of its inputs or its command changes."
	@echo "Results, logs and run times are in build/LEVEL/STAGE."

# EQUIVALENCE AND TARGET CHECKS
# The last stage's netlist is proved equal to the RTL, and the placed layout
# is held to the floorplan and scan targets. EQUIV_NETLIST and EQUIV_DIR, or
# CHECK_DEF and CHECK_DIR, point one level's check at other files.
CHECK_FROM ?= place
equiv_dir = $(or $(EQUIV_DIR),$(BUILD)/$(1)/equiv)
equiv_netlist = $(or $(EQUIV_NETLIST),$(BUILD)/$(1)/$(call last_stage,$(1))/$(1).v)
check_dir = $(or $(CHECK_DIR),$(BUILD)/$(1)/check)

define equiv_rule
.PHONY: $(1)-equiv
$(1)-equiv: $(1)-$(call last_stage,$(1))
	@scripts/run_stage $(call equiv_dir,$(1)) $(call equiv_netlist,$(1)) $(RTL_$(1)) \
	  $(EQUIV_INPUTS) $(call level_inputs,$(1)) -- \
	  LEVEL=$(1) STAGE_DIR=$(call equiv_dir,$(1)) NETLIST=$(call equiv_netlist,$(1)) \
	  HINTS=$(BUILD)/$(1)/synth/stages RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	  MACRO_LIBS_SS="$(MACRO_LIBS_SS_$(1))" CLOCK_SDC=constraints/$(1).func.sdc $(EQUIV_COMMAND)
endef

# Every check prints a line, and the log keeps the router's messages.
define check_rule
.PHONY: $(1)-check
$(1)-check: $(1)-$(CHECK_FROM)
	@mkdir -p $(call check_dir,$(1))
	@status=0; LEVEL=$(1) DEF=$(or $(CHECK_DEF),$(BUILD)/$(1)/$(CHECK_FROM)/$(1).def) \
	  MACRO_LEFS="$(MACRO_LEFS_$(1))" OUT_DIR=$(call check_dir,$(1)) \
	  $(PNR_COMMAND) scripts/check_targets.tcl > $(call check_dir,$(1))/check.log 2>&1 || status=$$$$?; \
	  grep -E '^(PASS|FAIL) |^[0-9]+ passed' $(call check_dir,$(1))/check.log || true; \
	  if [ $$$$status -ne 0 ]; then echo "$(1)-check failed, log in $(call check_dir,$(1))/check.log" >&2; exit 1; fi
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rule,$(level))))
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

# OWN CHECKS
# Scan shift, control outputs after reset, spine latencies, flat timing
# across both levels and the Vt mix.
include mk/scan_shift.mk mk/sim_checks.mk mk/flat_timing.mk mk/vt_mix.mk

# CONTINUOUS INTEGRATION AND SIGN-OFF
.PHONY: ci signoff
ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

# GDS
# The last stage's DEF is streamed with the kit's layer map and cell layouts,
# and with the GDS of the level's blocks. The kit has no layout for the
# fakeram macros, so these stay empty cells.
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_GDS_nbf_array := $(BUILD)/nbf_tile/gds/nbf_tile.gds
GDS_EMPTY_nbf_array := fakeram_.*
GDS_DEPS_nbf_array := nbf_tile-gds
gds_def = $(BUILD)/$(1)/$(call last_stage,$(1))/$(1).def

define gds_rule
.PHONY: $(1)-gds
$(1)-gds: $(1)-$(call last_stage,$(1)) $(GDS_DEPS_$(1))
	@scripts/run_stage $(BUILD)/$(1)/gds $(call gds_def,$(1)) scripts/gds_stream.py $(MACRO_LEFS_$(1)) $(MACRO_GDS_$(1)) -- \
	  $(GDS_PYTHON) scripts/gds_stream.py --def $(call gds_def,$(1)) --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) $(MACRO_LEFS_$(1)) --gds $(KIT_GDS) $(MACRO_GDS_$(1)) \
	  $(if $(GDS_EMPTY_$(1)),--allow-empty '$(GDS_EMPTY_$(1))') --out $(BUILD)/$(1)/gds/$(1).gds
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))
.PHONY: gds
gds: $(LEVEL)-gds

# SPINE REPORT
# Slack and wire of the broadcast and table paths to each tile of the routed
# top. SPINE_DEF, SPINE_SPEF and SPINE_DIR point it at other files.
SPINE_DIR ?= $(BUILD)/nbf_array/$(call last_stage,nbf_array)
SPINE_DEF ?= $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.def
SPINE_SPEF ?= $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.spef
.PHONY: nbf_array-spine
nbf_array-spine: nbf_array-$(call last_stage,nbf_array)
	@mkdir -p $(SPINE_DIR)
	@LEVEL=nbf_array STAGE_DIR=$(SPINE_DIR) DEF=$(SPINE_DEF) SPEF=$(SPINE_SPEF) OUT=$(SPINE_DIR)/spine_report.rst \
	  MACRO_LIBS_SS="$(MACRO_LIBS_SS_nbf_array)" MACRO_LIBS_FF="$(MACRO_LIBS_FF_nbf_array)" \
	  MACRO_LEFS="$(MACRO_LEFS_nbf_array)" $(PNR_COMMAND) scripts/spine_report.tcl > $(SPINE_DIR)/spine_report.log 2>&1 \
	  || { grep -E '^Error|^\[ERROR' $(SPINE_DIR)/spine_report.log >&2; echo "spine report failed, log in $(SPINE_DIR)/spine_report.log" >&2; exit 1; }
	@cat $(SPINE_DIR)/spine_report.rst

# The committed copy names its commit and adds the notes of doc/spine_notes.rst.
.PHONY: doc-spine
doc-spine:
	$(MAKE) nbf_array-spine SPINE_DIR=$(BUILD)/nbf_array/spine_doc \
	  SOURCE="the routed top of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow rtl constraints scripts || echo ' with local changes')" \
	  NOTES=doc/spine_notes.rst
	cp $(BUILD)/nbf_array/spine_doc/spine_report.rst doc/spine_report.rst

# CELL CENSUS
# The cells that layout added to a level, by purpose, against synthesis.
define census_rule
.PHONY: $(1)-census
$(1)-census: $(1)-$(call last_stage,$(1))
	@python3 scripts/cell_census.py --synth $(BUILD)/$(1)/synth/$(1).v \
	  --routed $(BUILD)/$(1)/$(call last_stage,$(1))/$(1).v --lef $(MACRO_LEFS_$(1)) \
	  --tsv $(BUILD)/$(1)/$(call last_stage,$(1))/census.tsv
endef
$(foreach level,$(LEVELS),$(eval $(call census_rule,$(level))))

# CLOCK TREE REPORT
# Arrival by tree role and the clock gates against their registers, at SS
# on the last stage's database and SPEF, and clock power by role from the
# sign-off power table where there is one.
define clock_report_rule
.PHONY: $(1)-clock-report
$(1)-clock-report: $(1)-$(call last_stage,$(1))
	@mkdir -p $(BUILD)/$(1)/clock_report
	@LEVEL=$(1) CORNER=SS DB=$(BUILD)/$(1)/$(call last_stage,$(1))/$(1).odb \
	  SPEF=$(BUILD)/$(1)/$(call last_stage,$(1))/$(1).spef MACRO_LIBS="$(MACRO_LIBS_SS_$(1))" \
	  OUT_DIR=$(BUILD)/$(1)/clock_report $(PNR_COMMAND) scripts/clock_tree_report.tcl \
	  > $(BUILD)/$(1)/clock_report/run.log 2>&1 \
	  || { tail -n 5 $(BUILD)/$(1)/clock_report/run.log >&2; echo "clock report failed" >&2; exit 1; }
	@cat $(BUILD)/$(1)/clock_report/clock_tree.txt
	@if [ -f $(BUILD)/signoff/$(1)/power/instances.tsv ]; then \
	  python3 scripts/clock_power.py --power $(BUILD)/signoff/$(1)/power/instances.tsv \
	    --cells $(BUILD)/$(1)/clock_report/clock_cells.tsv --out $(BUILD)/$(1)/clock_report/clock_power.txt; \
	else echo "no sign-off power table for $(1): clock power left out"; fi
endef
$(foreach level,$(LEVELS),$(eval $(call clock_report_rule,$(level))))

# POWER BY PURPOSE
# The top's own cells by purpose from the sign-off power table, which must
# add up with the macros to the sign-off report's power_mw. The layout is not
# rebuilt first, because the table belongs to the layout that sign-off ran on.
# The clock's wire and pin split is added when the sign-off TT SPEF is there.
POWER_SIGNOFF := $(BUILD)/signoff/nbf_array
POWER_STAGE := $(BUILD)/nbf_array/$(call last_stage,nbf_array)
.PHONY: nbf_array-power-breakdown
nbf_array-power-breakdown:
	@[ -f $(POWER_SIGNOFF)/power/instances.tsv ] \
	  || { echo "no sign-off power table $(POWER_SIGNOFF)/power/instances.tsv: run make signoff first" >&2; exit 1; }
	@python3 scripts/power_breakdown.py --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/report.json --routed $(POWER_STAGE)/nbf_array.v --def $(POWER_STAGE)/nbf_array.def \
	  --synth $(BUILD)/nbf_array/synth/nbf_array.v --lef $(MACRO_LEFS_nbf_array) --config signoff/nbf_array.toml \
	  --macro-report nbf_tile=$(BUILD)/signoff/nbf_tile/report.json \
	  $(if $(wildcard $(POWER_SIGNOFF)/parasitics/TT.spef),--spef $(POWER_SIGNOFF)/parasitics/TT.spef \
	    --liberty $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*) $(TILE_VIEWS)/nbf_tile_tt.lib \
	    $(KIT)/lib/NLDM/fakeram_256x128.lib) \
	  --out $(BUILD)/nbf_array/power_breakdown.rst

# HANDOFF
include mk/handoff.mk

# TABLE READ-BACK
include mk/table_checks.mk mk/streamer_fault.mk
