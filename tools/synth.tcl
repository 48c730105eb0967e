source flow/common/kit.tcl

set level $::env(LEVEL)
set out_dir $::env(STAGE_DIR)
set_thread_count 4

# LIBRARIES
# Macro views come last, since the first file sets the units.
read_liberty -dont_use $synth_dont_use {*}[kit_liberty SS]
foreach lib $::env(MACRO_LIBS_SS) {
  read_liberty $lib
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$::env(MACRO_LEFS)
flow_source $kit_rc_file

# DESIGN
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $level {*}$boxes {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that sign-off and the
# equivalence check can pair every flop with its RTL register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high [lrange $kit_tie_cells 0 1] -low [lrange $kit_tie_cells 2 3]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port budgets count from the mean clock arrival at the registers, not from
# the clock port, so the clock tree must not be charged to port paths.
set_clock_latency 0 [all_clocks]

# An always-enabled clock gate would be removed without this.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# CELL COUNTS
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 LVT 0 SLVT 0 RVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts total
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
  }
}
set slvt_share [expr {double([dict get $counts SLVT]) / max(1, [dict get $counts total])}]
set out [open $out_dir/cell_counts.txt w]
dict for {name value} $counts {
  puts $out [format "%-12s %8d" $name $value]
}
puts $out [format "%-12s %8.3f" slvt_share $slvt_share]
close $out

if {$slvt_share > $slvt_limit} {
  error [format "SLVT share %.3f is over the limit of %.2f" $slvt_share $slvt_limit]
}
