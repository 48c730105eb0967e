# ROUTING FAULTS
# After a detailed route, the design rule check of the routed database and
# the wiring check (opens, dead ends, rings and joints by metal alone) are
# counted and written to routing.txt in the stage folder. A count above
# zero stops the stage once its database is saved, unless signoff/pending
# holds LEVEL:routing open. A report that is missing, or that holds lines
# but no violation, stops the stage too, since its count is then unknown.
proc count_routing_faults {drc_report} {
  global level stage_dir
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} {
    error "the design rule check wrote no report $drc_report"
  }
  set in [open $drc_report]
  set text [read $in]
  close $in
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {$violations == 0 && [string trim $text] ne ""} {
    error "$drc_report holds lines but no violation that this script can read"
  }
  set faults [check_wiring]
  if {![string is integer -strict $faults]} {
    error "the wiring check returned '$faults', not a count"
  }
  set out [open $stage_dir/routing.txt w]
  puts $out "router violations $violations"
  puts $out "wiring faults $faults"
  close $out
  puts "routing faults: router violations $violations, wiring faults $faults"
  return [list $violations $faults]
}

proc stop_on_routing_faults {counts drc_report} {
  global level
  lassign $counts violations faults
  if {$violations == 0 && $faults == 0} {
    return
  }
  set listed 0
  if {[file exists signoff/pending]} {
    set in [open signoff/pending]
    set listed [regexp -line "^$level:routing\\s" [read $in]]
    close $in
  }
  if {!$listed} {
    error "routing left $violations router violations ($drc_report) and $faults wiring faults"
  }
}
