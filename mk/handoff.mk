# HANDOFF
# Every view that chip integration takes, copied into one folder with a
# manifest of sizes, digests and sources. HANDOFF_DIR points it elsewhere.
HANDOFF_DIR ?= $(BUILD)/handoff
TILE_LAST := $(BUILD)/nbf_tile/$(call last_stage,nbf_tile)
ARRAY_LAST := $(BUILD)/nbf_array/$(call last_stage,nbf_array)
ABSTRACT_DIR := $(BUILD)/nbf_array/abstract

# The router writes the top's abstract on its bounding box. The clipped copy
# marks the notch free with OVERLAP shapes, which a reader takes only with a
# tech LEF that defines that layer, and the kit's has it commented out.
.PHONY: nbf_array-abstract
nbf_array-abstract: nbf_array-$(call last_stage,nbf_array)
	@scripts/run_stage $(ABSTRACT_DIR) $(ARRAY_LAST)/nbf_array.odb $(ARRAY_LAST)/nbf_array.def \
	  scripts/block_abstract.tcl scripts/block_lef.py flow/common/session.tcl $(PNR_INPUTS) -- \
	  bash -c 'LEVEL=nbf_array STAGE_DIR=$(ABSTRACT_DIR) IN_DB=$(ARRAY_LAST)/nbf_array.odb OUT=$(ABSTRACT_DIR)/nbf_array_box.lef \
	  $(PNR_COMMAND) scripts/block_abstract.tcl && python3 scripts/block_lef.py --lef $(ABSTRACT_DIR)/nbf_array_box.lef \
	  --def $(ARRAY_LAST)/nbf_array.def --out $(ABSTRACT_DIR)/nbf_array.lef'

# Each mode's SDC is written out plain from the routed database.
define mode_sdc_rule
.PHONY: $(1)-mode-sdc
$(1)-mode-sdc: $(1)-$(call last_stage,$(1))
	@scripts/run_stage $(BUILD)/$(1)/sdc $(BUILD)/$(1)/$(call last_stage,$(1))/$(1).odb \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc scripts/mode_sdc.tcl flow/common/session.tcl $(PNR_INPUTS) -- \
	  bash -c '$(foreach mode,func shift,LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/sdc MACRO_LIBS_SS="$(MACRO_LIBS_SS_$(1))" \
	  IN_DB=$(BUILD)/$(1)/$(call last_stage,$(1))/$(1).odb SDC=constraints/$(1).$(mode).sdc \
	  OUT=$(BUILD)/$(1)/sdc/$(1).$(mode).sdc $(PNR_COMMAND) scripts/mode_sdc.tcl &&) true'
endef
$(foreach level,$(LEVELS),$(eval $(call mode_sdc_rule,$(level))))

.PHONY: handoff
handoff: nbf_tile-$(call last_stage,nbf_tile) nbf_tile-views nbf_tile-gds \
  nbf_array-$(call last_stage,nbf_array) nbf_array-gds nbf_array-abstract nbf_tile-mode-sdc nbf_array-mode-sdc
	@python3 scripts/handoff.py --out $(HANDOFF_DIR) \
	  nbf_tile/nbf_tile.gds=$(BUILD)/nbf_tile/gds/nbf_tile.gds \
	  nbf_tile/nbf_tile.lef=$(TILE_VIEWS)/nbf_tile.lef \
	  $(foreach corner,ss tt ff,nbf_tile/nbf_tile_$(corner).lib=$(TILE_VIEWS)/nbf_tile_$(corner).lib) \
	  nbf_tile/nbf_tile.v=$(TILE_LAST)/nbf_tile.v \
	  nbf_tile/nbf_tile.spef=$(TILE_LAST)/nbf_tile.spef \
	  $(foreach mode,func shift,nbf_tile/nbf_tile.$(mode).sdc=$(BUILD)/nbf_tile/sdc/nbf_tile.$(mode).sdc) \
	  nbf_array/nbf_array.gds=$(BUILD)/nbf_array/gds/nbf_array.gds \
	  nbf_array/nbf_array.lef=$(ABSTRACT_DIR)/nbf_array.lef \
	  nbf_array/nbf_array.def=$(ARRAY_LAST)/nbf_array.def \
	  nbf_array/nbf_array.v=$(ARRAY_LAST)/nbf_array.v \
	  nbf_array/nbf_array.spef=$(ARRAY_LAST)/nbf_array.spef \
	  $(foreach mode,func shift,nbf_array/nbf_array.$(mode).sdc=$(BUILD)/nbf_array/sdc/nbf_array.$(mode).sdc) \
	  signoff=signoff
