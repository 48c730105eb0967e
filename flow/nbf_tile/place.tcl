source flow/common/session.tcl
source scripts/scan_stitch.tcl
open_stage $::env(IN_DB)

# FIRST PLACEMENT
global_placement -timing_driven -density 0.74

# SCAN CHAINS
# Four chains on core_clk, stitched in the order of the first placement.
set chains [scan_split [scan_order [scan_flops core_clk] 10.0] 4]
set chain_ports {}
foreach chain $chains index {0 1 2 3} {
  scan_link $chain scan_in\[$index\] scan_out\[$index\]
  lappend chain_ports scan_in\[$index\] scan_out\[$index\]
}

# PORT BUFFERS
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density 0.74
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
estimate_parasitics -placement

puts "scan chains: [scan_check $chain_ports] flops"
report_stage

# IR DROP
# An estimate at SS, with inputs toggling once in ten cycles and the top
# feeding the M5 straps. Sign-off judges it again on the workload.
set_power_activity -input -activity 0.1
report_power > $stage_dir/power.rpt
set out [open $stage_dir/summary.txt a]
foreach net {VDD VSS} supply {0.63 0.0} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $stage_dir/$net.voltage.csv
  set in [open $stage_dir/$net.voltage.csv]
  gets $in
  set worst 0.0
  while {[gets $in line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $supply))}]
  }
  close $in
  puts $out [format "%-12s %12.2f" ir_${net}_pct [expr {100 * $worst / 0.63}]]
}
close $out

save_stage
