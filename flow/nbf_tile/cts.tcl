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

# CLOCK TREE
# The skew bound keeps the port registers within the 30 ps that sign-off
# allows around the mean arrival, since the builder otherwise spends skew on
# timing.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L \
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
