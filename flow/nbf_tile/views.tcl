source flow/common/session.tcl

set corner $::env(CORNER)
set name ${level}_[string tolower $corner]
set source_stage [file tail [file dirname $::env(IN_DB)]]
read_db $::env(IN_DB)
read_corner $corner

# A timing model counts the clock port's driver into every arc, so the views
# are written from a copy of the constraints without the drivers.
set in [open $sdc_file]
set lines [split [read $in] \n]
close $in
set views_sdc $stage_dir/$name.sdc
set out [open $views_sdc w]
puts $out [join [lsearch -all -inline -not -glob $lines set_driving_cell*] \n]
close $out

# Once the tree is built the clock is propagated, so the views carry its
# insertion delay, and the port budgets count from its mean arrival.
if {$source_stage in {floorplan pdn place}} {
  read_sdc $views_sdc
  set_wire_values
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $views_sdc
  set_propagated_clock [all_clocks]
  set_wire_values
  if {$source_stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    set_extraction_rules_file $kit_dir/rcx_patterns.rules
    extract_parasitics -for_timing
  }
}

write_timing_model -library_name $name $stage_dir/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
