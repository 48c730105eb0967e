# SIMULATION CHECKS
SIM_CHECK_ROOT ?= $(BUILD)
SIM_TILE_NETLIST ?= $(BUILD)/nbf_tile/$(call last_stage,nbf_tile)/nbf_tile.v
SIM_ARRAY_NETLIST ?= $(BUILD)/nbf_array/$(call last_stage,nbf_array)/nbf_array.v
SIM_CELL_MODELS := $(KIT)/verilog/stdcell
SIM_SRAM_MODEL := $(KIT)/verilog/fakeram_256x128.v

# NETLIST=1 simulates the routed netlists in place of the RTL. The layout
# stages are not run for it.
sim_netlist = $(filter 1,$(NETLIST))
sim_design_nbf_tile = $(if $(sim_netlist),$(SIM_TILE_NETLIST),$(RTL_nbf_tile))
sim_design_nbf_array = $(if $(sim_netlist),$(SIM_ARRAY_NETLIST) $(SIM_TILE_NETLIST),$(RTL_nbf_array)) $(SIM_SRAM_MODEL)
sim_dir = $(SIM_CHECK_ROOT)/$(1)/$(2)$(if $(sim_netlist),_netlist)
sim_run = $(SIM_COMMAND) $(if $(sim_netlist),$(SIM_NETLIST_OPTIONS))

define sim_check_rule
.PHONY: $(1)-$(2)
$(1)-$(2):
	@SIM_RUN="$(sim_run)" CELL_MODELS=$(SIM_CELL_MODELS) \
	  scripts/run_sim_check $(call sim_dir,$(1),$(subst -,_,$(2))) $(3) $(sim_design_$(1))
endef

$(eval $(call sim_check_rule,nbf_tile,reset-x,tb/reset/nbf_tile_reset_tb.sv))
$(eval $(call sim_check_rule,nbf_array,reset-x,tb/reset/nbf_array_reset_tb.sv))
$(eval $(call sim_check_rule,nbf_array,latency,tb/latency/nbf_array_latency_tb.sv))
