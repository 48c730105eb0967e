source flow/common/session.tcl
source flow/common/routing.tcl

# TWO CORNERS
define_corners SS FF
read_db $::env(IN_DB)
foreach corner {SS FF} {
  foreach file [kit_liberty $corner] {
    read_liberty -corner $corner $file
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $kit_dont_use

# GLOBAL ROUTE
# M1 holds the cell pins and rails, and the top crosses the tile from M6 up.
set_routing_layers -signal M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -guide_file $stage_dir/$level.guide -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
set out [open $stage_dir/slack.txt w]
foreach corner {SS FF} {
  puts $out [format "global route %s setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
close $out

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Extracted hold at FF reads up to 4 ps below the global route estimate,
# and the eco stage repairs what is left on the extracted wires.
repair_hold 4
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF has no antenna rules, so this count stays 0.
set out [open $stage_dir/antennas.txt w]
puts $out "antenna violations [check_antennas -report_file $stage_dir/antennas.rpt]"
close $out

# FILLERS
# The decap cells have M1 obstructions, so every filler goes in ahead of
# detailed routing. Each threshold flavor takes fillers of its own implant.
set fillers {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

# DETAILED ROUTE
# The time limit ends a route that does not converge.
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
  -output_drc $stage_dir/route_drc.rpt -droute_time_limit 2700
set routing_faults [count_routing_faults $stage_dir/drc.rpt]

# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage

# ROUTED TIMING
set_extraction_rules_file $kit_dir/rcx_patterns.rules
extract_parasitics -for_timing
set out [open $stage_dir/slack.txt a]
foreach corner {SS FF} {
  puts $out [format "routed %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_$corner.rpt
}
close $out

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

report_stage
stop_on_routing_faults $routing_faults $stage_dir/drc.rpt
