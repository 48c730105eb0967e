# THRESHOLD MIX
# Share of SLVT cells in each level's last netlist and in the whole chip,
# against the limit that the flow holds every stage to. VT_MIX_NETLISTS,
# the top level last, and VT_MIX_DIR point the check at other files.
SLVT_LIMIT ?= $(shell sed -n 's/^set slvt_limit \([0-9.]*\)$$/\1/p' flow/common/kit.tcl)
VT_MIX_DIR ?= $(BUILD)/nbf_array/vt_mix
VT_MIX_NETLISTS ?= $(foreach level,nbf_tile nbf_array,$(BUILD)/$(level)/$(call last_stage,$(level))/$(level).v)
VT_MIX_LEFS := $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef

.PHONY: vt-mix
vt-mix: nbf_tile-$(call last_stage,nbf_tile) nbf_array-$(call last_stage,nbf_array)
	@mkdir -p $(VT_MIX_DIR)
	@python3 scripts/vt_mix.py --lef $(VT_MIX_LEFS) --limit "$(SLVT_LIMIT)" --out $(VT_MIX_DIR)/vt_mix.txt \
	  $(VT_MIX_NETLISTS) || { echo "vt-mix failed" >&2; exit 1; }
