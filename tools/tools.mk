# SYNTHESIS
SYNTH_COMMAND := gatesyn tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl

# PLACE AND ROUTE
PNR_COMMAND := PNR_HOOKS=tools/pnr_hooks.tcl laypnr -no_init -no_splash -exit
PNR_INPUTS := tools/pnr_hooks.tcl

# SIMULATION
# Four-state compile and run of a file list; exits 1 on $error or a failed
# assertion. Four threads keep it to its share of the machine, and netlists
# run with the cell models' specify blocks off.
SIM_COMMAND := poppy sim --threads 4 --build-threads 4
SIM_NETLIST_OPTIONS := -nospecify

include tools/equiv.mk

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
