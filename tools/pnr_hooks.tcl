# WORST PATHS
# Logic levels, wire share and distance for the worst register of each
# group, including those that meet timing with up to 100 ps to spare.
proc report_worst_paths {file} {
  report_failing_paths -format tsv -slack_max 100 -max_count 40 -file $file
}

# HOLD REPAIR ON ESTIMATES
# Before the wires are extracted, the router's hold repair mends only the
# ends that miss its margin. By default it also pads the ends that meet the
# margin narrowly, which the extracted wires of the eco stage then judge
# again.
set hold_repair_on_estimates {-hold_missed_only}
