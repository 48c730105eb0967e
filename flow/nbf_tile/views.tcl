source flow/common/session.tcl

set corner $::env(CORNER)
set name ${level}_[string tolower $corner]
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
read_sdc $views_sdc
set_wire_values
estimate_parasitics -placement

write_timing_model -library_name $name $stage_dir/$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
}
