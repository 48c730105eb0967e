source flow/common/session.tcl

# HOLD CELLS
set ::kit_hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

read_db $::env(IN_DB)
define_corners SS FF
foreach corner {SS FF} {
  foreach file [concat [kit_liberty $corner] $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $file
  }
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $kit_dont_use

set block [ord::get_db_block]

proc stage_time {name start} {
  set out [open $::stage_dir/steps.txt a]
  puts $out [format "%-16s %6d s" $name [expr {[clock seconds] - $start}]]
  close $out
}

# LAYERS
# Signals use M2 to M7, and the tiles' obstructions leave only M6 and M7
# over them. M1 holds the rails and the cell pins. M8 and M9 carry the grid
# alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3

# GLOBAL ROUTE
set start [clock seconds]
global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_time global_route $start

# REPAIR ON GLOBAL ROUTES
# Slew and load were repaired at placement. A second repair_design here
# buffered 16,800 nets that cross the tiles for sharper edges, which no
# limit asks for, so only timing is repaired.
# The 35 ps of setup margin is the 30 ps that the port paths are to keep in
# sign-off, and a few picoseconds by which the router reads them better.
# Register paths of the top keep more than that after the tree.
set start [clock seconds]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# The inputs' hold is left to the eco stage, which repairs it on extracted
# wires. Repaired here on the global routes, frc_ready got three hold cells
# (86 ps at SS) that left it 34 ps of hold at FF and 26.8 ps of setup at SS,
# against the 30 ps that the port paths are to keep. The AHB slave's ports
# and chain 16 run on fab_clk.
# Only the ends that miss the margin are mended here. Padding the ends
# that met it narrowly took 2,197 hold cells on the 1.4 layout, where the
# eco stage repairs hold on extracted wires anyway.
input_hold_view -200 {fab_clk {^(ahb_h.*|fab_rst_n|scan_in\[16\])$} core_clk .}
repair_timing -setup -setup_margin 35
repair_hold 5 -max_buffer_percent 40 {*}[expr {[info exists hold_repair_on_estimates] ? $hold_repair_on_estimates : ""}]
read_sdc $sdc_file
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set out [open $stage_dir/global_route.txt w]
puts $out [format "cells added in repair %d" [expr {[llength [$block getInsts]] - $cells_before}]]
foreach corner {SS FF} {
  puts $out [format "%s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
stage_time repair $start

# ANTENNAS
set out [open $stage_dir/antenna.txt w]
puts $out "antenna violations on global routes [check_antennas -report_file $stage_dir/antenna.rpt]"
close $out

# DETAILED ROUTE
# A route that has not closed after 40 minutes is stopped, and the stage
# then fails on the violations that are left.
set start [clock seconds]
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -droute_time_limit 2400 -verbose 1
stage_time detailed_route $start
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set in [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}

# FILLERS
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage

# FINAL TIMING
set start [clock seconds]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef
stage_time extraction $start
set out [open $stage_dir/final_timing.txt w]
puts $out "router violations $violations"
foreach corner {SS FF} {
  puts $out [format "%s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $stage_dir/hold_$corner.rpt
}
close $out
report_stage

# Router violations stop the flow unless the pending list holds them open.
set listed 0
if {[file exists signoff/pending]} {
  set in [open signoff/pending]
  set listed [regexp -line "^$level:routing\\s" [read $in]]
  close $in
}
if {$violations > 0 && !$listed} {
  error "detailed route left $violations violations, listed in $stage_dir/drc.rpt"
}
