source flow/common/session.tcl
source scripts/scan_stitch.tcl

# TWO CORNERS
# Setup and hold are repaired at SS and FF together.
define_corners SS FF
read_db $::env(IN_DB)
foreach corner {SS FF} {
  foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
read_sdc $sdc_file
set_wire_values
set_dont_use $kit_dont_use

source flow/common/clock_tree.tcl

# CLOCK GATES AT THEIR REGISTERS
# Each gate goes to the centroid of the registers it clocks, so that its
# leaves start in their middle.
set gates [clock_gates]
set out [open $stage_dir/clock_structure.txt w]
puts $out [format "clock gates %d, moved %.1f um on average" [llength $gates] [clock_gates_to_centroids $gates]]
close $out
detailed_placement

# CLOCK TREE
# The gates' registers span 70 um on average, so the tree under a gate is
# as wide as the tile's own, and the builder balances the rest to the
# slowest of them. Leaves of at most 20 registers within 25 um keep one
# buffer level under most gates, and SLVT buffers take a quarter off every
# level. Leaves from x6f up, and x24 at the root only, take a tenth off the
# ungated buffers' power against x8 to x24. A trunk of fixed drivers
# without the builder's balancing was slower, since the gates crowd around
# the accumulators and one driver got 38 of them (runs/r11_clock_trees.rst).
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -max_skew 20 -max_sink_slew 45 -apply_ndr root_only

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched in the order of the first placement, where a link
# from QN to SI crossed from one clock gate's branch to another's in most
# steps. With the tree built, each link runs between flops of one leaf where
# it can, which leaves the shift paths' hold to the flop's own clock to QN.
set chain_ports {}
foreach index {0 1 2 3} {
  lappend chain_ports scan_in\[$index\] scan_out\[$index\]
}
scan_relink [scan_split [scan_order_by_leaf [scan_flops core_clk] 10.0] 4] $chain_ports
puts "scan chains by clock leaf: [scan_check $chain_ports] flops"

# PORT BUDGETS
# The constraints are read again so that the port delays count from the mean
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# INSERTION DELAY AND SKEW
set report $stage_dir/clock_tree.rpt
set out [open $report w]
foreach corner {SS FF} {
  puts $out [format "%s mean arrival %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
}
close $out
foreach corner {SS FF} {
  tee -file $report -append -quiet [list report_clock_latency -scenes $corner -digits 1]
  tee -file $report -append -quiet [list report_clock_skew -scenes $corner -digits 1]
}

# DESIGN RULES AND SCAN ENABLE
# scan_en is free in these constraints, so its buffer tree is timed as data
# and shift paths get hold repair.
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
# The 4 ps of hold margin covers the difference between placement estimates
# and routed wires; the eco stage repairs on extracted wires in the end.
repair_hold 4
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_$corner.rpt
}
set out [open $stage_dir/slack.txt w]
foreach corner {SS FF} {
  puts $out [format "%s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $out

report_stage
save_stage
