# SYNTHESIS
SYNTH_COMMAND := gatesyn tools/synth.tcl
SYNTH_INPUTS := tools/synth.tcl

# PLACE AND ROUTE
PNR_COMMAND := PNR_HOOKS=tools/pnr_hooks.tcl laypnr -no_init -no_splash -exit
PNR_INPUTS := tools/pnr_hooks.tcl

# SIMULATION
# Four-state compile and run of a file list; exits 1 on $error or a failed
# assertion.
SIM_COMMAND := poppy sim

include tools/equiv.mk

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
