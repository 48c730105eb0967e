# WORST PATHS
# Logic levels, wire share and distance for the worst register of each
# group, including those that meet timing with up to 100 ps to spare.
proc report_worst_paths {file} {
  report_failing_paths -format tsv -slack_max 100 -max_count 40 -file $file
}
