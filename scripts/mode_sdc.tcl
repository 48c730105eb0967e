source flow/common/session.tcl

# A mode's constraints as plain SDC, with the port budgets resolved against
# the routed tree, so that a reader needs none of the procs they source.
read_db $::env(IN_DB)
read_corner SS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(OUT)
