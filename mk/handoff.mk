# HANDOFF
# Every view that chip integration takes, copied into one folder with a
# manifest of sizes, digests and sources.
HANDOFF_DIR ?= $(BUILD)/handoff
TILE_LAST := $(BUILD)/nbf_tile/$(call last_stage,nbf_tile)
ARRAY_LAST := $(BUILD)/nbf_array/$(call last_stage,nbf_array)

# The router writes the top's abstract on its bounding box. The clipped copy
# marks the notch free with OVERLAP shapes, which a reader takes only with a
# tech LEF that defines that layer, and the kit's has it commented out.
# Arguments: target, database folder, output folder.
define abstract_rule
.PHONY: $(1)
$(1): $(4)
	@scripts/run_stage $(3) $(2)/nbf_array.odb $(2)/nbf_array.def \
	  scripts/block_abstract.tcl scripts/block_lef.py flow/common/session.tcl $(PNR_INPUTS) -- \
	  bash -c 'LEVEL=nbf_array STAGE_DIR=$(3) IN_DB=$(2)/nbf_array.odb OUT=$(3)/nbf_array_box.lef \
	  $(PNR_COMMAND) scripts/block_abstract.tcl && python3 scripts/block_lef.py --lef $(3)/nbf_array_box.lef \
	  --def $(2)/nbf_array.def --out $(3)/nbf_array.lef'
endef
$(eval $(call abstract_rule,nbf_array-abstract,$(ARRAY_LAST),$(BUILD)/nbf_array/abstract,nbf_array-$(call last_stage,nbf_array)))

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

tile_views = nbf_tile/nbf_tile.gds=$(BUILD)/nbf_tile/gds/nbf_tile.gds \
  nbf_tile/nbf_tile.lef=$(TILE_VIEWS)/nbf_tile.lef \
  $(foreach corner,ss tt ff,nbf_tile/nbf_tile_$(corner).lib=$(TILE_VIEWS)/nbf_tile_$(corner).lib) \
  nbf_tile/nbf_tile.v=$(TILE_LAST)/nbf_tile.v \
  nbf_tile/nbf_tile.spef=$(TILE_LAST)/nbf_tile.spef \
  $(foreach mode,func shift,nbf_tile/nbf_tile.$(mode).sdc=$(BUILD)/nbf_tile/sdc/nbf_tile.$(mode).sdc)

# Arguments: GDS, abstract folder, layout folder, SDC folder.
array_views = nbf_array/nbf_array.gds=$(1) \
  nbf_array/nbf_array.lef=$(2)/nbf_array.lef \
  nbf_array/nbf_array.def=$(3)/nbf_array.def \
  nbf_array/nbf_array.v=$(3)/nbf_array.v \
  nbf_array/nbf_array.spef=$(3)/nbf_array.spef \
  $(foreach mode,func shift,nbf_array/nbf_array.$(mode).sdc=$(4)/nbf_array.$(mode).sdc)

TILE_HANDOFF := nbf_tile-$(call last_stage,nbf_tile) nbf_tile-views nbf_tile-gds nbf_tile-mode-sdc

.PHONY: handoff
handoff: $(TILE_HANDOFF) nbf_array-$(call last_stage,nbf_array) nbf_array-gds nbf_array-abstract nbf_array-mode-sdc
	@python3 scripts/handoff.py --out $(HANDOFF_DIR) $(tile_views) \
	  $(call array_views,$(BUILD)/nbf_array/gds/nbf_array.gds,$(BUILD)/nbf_array/abstract,$(ARRAY_LAST),$(BUILD)/nbf_array/sdc) \
	  signoff=signoff
