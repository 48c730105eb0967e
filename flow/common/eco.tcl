source flow/common/routing.tcl

# TWO CORNERS
define_corners SS FF
read_db $::env(IN_DB)
foreach corner {SS FF} {
  foreach file [concat [kit_liberty $corner] $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $file
  }
}
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $kit_dont_use
set_extraction_rules_file $kit_dir/rcx_patterns.rules

proc report_slack {label} {
  global stage_dir
  set out [open $stage_dir/slack.txt a]
  foreach corner {SS FF} {
    puts $out [format "%s %s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $out
}

file delete $stage_dir/slack.txt
extract_parasitics -for_timing
report_slack "routed"
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/hold_FF_before.rpt

# HOLD REPAIR
# Fillers leave no free site, so they come out for the repair and go back
# after it. The global routes are made again, so that the new buffers get
# routes next to the wires that stay.
remove_fillers
set_routing_layers -signal $eco_signal_layers
set_global_routing_layer_adjustment $eco_signal_layers $eco_layer_adjustment
global_route
global_route -start_incremental
# A level may aim the repair further at some paths, and its own constraints
# are read again after it.
if {[llength [info procs eco_hold_view]]} {
  eco_hold_view
}
repair_hold 5 -max_buffer_percent 2
if {[llength [info procs eco_hold_view]]} {
  read_sdc $eco_sdc
}
detailed_placement
global_route -end_incremental
check_placement

# DETAILED ROUTE
filler_placement $eco_fillers
global_connect
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc $stage_dir/route_drc.rpt -droute_time_limit 2700
set routing_faults [count_routing_faults $stage_dir/drc.rpt]
save_stage

# ROUTED TIMING
extract_parasitics -for_timing
write_spef $stage_dir/$level.spef
report_slack "after repair"
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_$corner.rpt
}

report_stage final
stop_on_routing_faults $routing_faults $stage_dir/drc.rpt
