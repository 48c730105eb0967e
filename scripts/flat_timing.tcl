source flow/common/kit.tcl
set_thread_count 4

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# TILE EXTRACTION
# The tile's route stage hands its extraction to the timer and writes no
# SPEF, so this session extracts the routed tile again, with the rules of
# the top's extraction.
if {[info exists ::env(TILE_DB)]} {
  if {![file readable $::env(TILE_DB)]} {
    error "flat timing: $::env(TILE_DB) is missing"
  }
  read_db $::env(TILE_DB)
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(TILE_SPEF)
  exit
}

foreach name {CORNER MODE TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SRAM_LIB SKEW_LIMIT UNANNOTATED_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc constraints/nbf_array.$mode.sdc
foreach file [concat [kit_liberty $corner] $::env(SRAM_LIB) $::env(TILE_NETLIST) $::env(TOP_NETLIST) \
  $::env(TILE_SPEF) $::env(TOP_SPEF) $sdc] {
  if {![file readable $file]} {
    error "flat timing: $file is missing"
  }
}
set run ${corner}_$mode
set failures {}

# NETLISTS
# The tile's routed netlist comes in as a module, so every tile instance is
# timed through its own cells and wires rather than through its views.
foreach file [concat [kit_liberty $corner] $::env(SRAM_LIB)] {
  read_liberty $file
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier nbf_array

# Fill, decap and tap cells have no Liberty view and become empty boxes.
# Any other cell without a view stops the run.
set leaf_count 0
set physical_count 0
set unlinked {}
foreach inst [sta::network_leaf_instances] {
  incr leaf_count
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell_name [[$inst cell] name]
  if {[regexp {^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|SL|R)$} $cell_name]} {
    incr physical_count
  } else {
    dict lappend unlinked $cell_name [get_full_name $inst]
  }
}
if {[dict size $unlinked]} {
  dict for {cell_name insts} $unlinked {
    puts "unlinked $cell_name: [llength $insts] instances, first [lindex $insts 0]"
  }
  error "flat timing: [dict size $unlinked] cell types have no Liberty view"
}

set tiles [get_cells -filter "ref_name == nbf_tile" *]
if {[llength $tiles] != 8} {
  error "flat timing: found [llength $tiles] tile instances, not 8"
}
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]

# PARASITICS
# Where a top net joins two pins of one tile, as between the tile's own
# scan chains, the tile's file has an entry for each pin, and the timer
# sums them with a warning.
read_spef $::env(TOP_SPEF)
foreach tile $tile_names {
  read_spef -path $tile $::env(TILE_SPEF)
}

# Drivers of nets without a load, such as a full adder's unused carry or
# the SRAMs' unused read bits, have no wire and so no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
set unloaded 0
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin_name] && $section ne ""} {
    set pin [get_pins $pin_name]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] < 2 && $section eq "unannotated"} {
      incr unloaded
    } else {
      lappend unannotated "$pin_name ($section)"
    }
  } elseif {[string trim $line] ne ""} {
    error "flat timing: cannot read '$line' in the parasitic annotation report"
  }
}
if {[dict size $counts] != 2} {
  error "flat timing: the parasitic annotation report lacks its counts"
}
if {[llength $unannotated] > $::env(UNANNOTATED_LIMIT)} {
  lappend failures "[llength $unannotated] loaded drivers lack parasitics (limit $::env(UNANNOTATED_LIMIT))"
}

# CONSTRAINTS
# The SDC carries the clock uncertainty and the 5% derates of sign-off.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
# Only paths between registers and macro pins are judged here. The port
# budgets count from the mean clock arrival, which in a flat session is
# taken over the tiles' registers too and moves the reference register and
# its shared clock path, so port paths are reported but left to the
# sign-off command at the top, which times them against its own registers.
proc internal_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -from [all_registers] -to [all_registers] \
    -group_path_count 1 -endpoint_path_count 1] {
    lappend worst [get_property $path slack]
  }
  if {![llength $worst]} {
    error "flat timing: no $delay path between registers"
  }
  set worst [tcl::mathfunc::min {*}$worst]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  list $worst $total [llength $paths]
}
lassign [internal_slack max] setup_wns setup_tns setup_violators
lassign [internal_slack min] hold_wns hold_tns hold_violators
set port_setup_wns [worst_slack -max]
set port_hold_wns [worst_slack -min]
if {$setup_wns < 0} {
  lappend failures [format "setup slack %.1f ps on %d endpoints" $setup_wns $setup_violators]
}
if {$hold_wns < 0} {
  lappend failures [format "hold slack %.1f ps on %d endpoints" $hold_wns $hold_violators]
}

proc level_of {pin_name} {
  set head [lindex [split $pin_name /] 0]
  expr {$head in $::tile_names ? $head : "top"}
}

# The five worst paths to distinct endpoints. A wide search is sorted
# here, since -sort_by_slack with a count of five once returned a single
# path through the tile pins that was not the worst.
proc worst_paths {delay args} {
  set rows {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 {*}$args] {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    lappend rows [list [get_property $path slack] $start $end "[level_of $start] -> [level_of $end]" $start_pin $end_pin]
  }
  lrange [lsort -real -index 0 $rows] 0 4
}

set boundary [get_pins -of_objects $tiles]
set path_lists [list \
  "Worst setup paths" [worst_paths max] \
  "Worst setup paths across the tile boundary" [worst_paths max -through $boundary] \
  "Worst hold paths" [worst_paths min] \
  "Worst hold paths across the tile boundary" [worst_paths min -through $boundary]]

# CORE_CLK SKEW
# A register's arrival is the mean of its early and late latency, as in
# sign-off, so the derates do not widen the spread. SRAMs are left out.
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "flat timing: [get_full_name $pin] has no core_clk arrival"
  }
  dict lappend arrivals [level_of [get_full_name $pin]] [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}

set unclocked [expr {[llength [all_registers -edge_triggered -cells]] \
  - [llength [all_registers -clock [all_clocks] -edge_triggered -cells]]}]
if {$unclocked} {
  lappend failures "$unclocked registers have no clock"
}

set skew_rows {}
set all_arrivals {}
foreach level [concat top $tile_names] {
  if {![dict exists $arrivals $level]} {
    error "flat timing: $level has no core_clk register"
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $level]]
  lappend skew_rows [list $level [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0]]
  lappend all_arrivals [lindex $sorted 0] [lindex $sorted end]
}
set tile_counts [lsort -unique [lmap row [lrange $skew_rows 1 end] {lindex $row 1}]]
if {[llength $tile_counts] != 1} {
  lappend failures "the tiles have different numbers of core_clk registers ($tile_counts)"
}
set all_arrivals [lsort -real -index 0 $all_arrivals]
set earliest [lindex $all_arrivals 0]
set latest [lindex $all_arrivals end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
if {$skew > $::env(SKEW_LIMIT)} {
  lappend failures [format "core_clk skew %.1f ps over the limit of %s ps" $skew $::env(SKEW_LIMIT)]
}

# REPORT
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
set out [open $out_dir/$run.txt w]
puts $out "Flat timing of nbf_array at $corner in $mode mode"
puts $out ""
puts $out "top        $::env(TOP_NETLIST), $::env(TOP_SPEF)"
puts $out "tiles      $::env(TILE_NETLIST), $::env(TILE_SPEF) on [llength $tile_names] instances"
puts $out "cells      $leaf_count leaf instances, of which $physical_count fill, decap and tap cells have no timing"
puts $out "wires      [dict get $counts unannotated] drivers without parasitics, $unloaded of them without a load;\
  [dict get $counts {partially unannotated}] partly annotated"
foreach item [lrange $unannotated 0 9] {
  puts $out "           $item"
}
puts $out ""
puts $out [format "%-6s %10s %12s %10s" check "WNS ps" "TNS ps" violators]
puts $out [format "%-6s %10.1f %12.1f %10d" setup $setup_wns $setup_tns $setup_violators]
puts $out [format "%-6s %10.1f %12.1f %10d" hold $hold_wns $hold_tns $hold_violators]
puts $out [format "with ports, not judged: setup %.1f ps, hold %.1f ps" $port_setup_wns $port_hold_wns]
puts $out ""
puts $out "core_clk arrival at the register clock pins, ps"
puts $out [format "%-18s %9s %8s %8s %8s" level registers earliest latest spread]
foreach row $skew_rows {
  lassign $row level count low high
  puts $out [format "%-18s %9d %8.1f %8.1f %8.1f" $level $count $low $high [expr {$high - $low}]]
}
puts $out [format "%-18s %9s %8.1f %8.1f %8.1f  limit %s" "both levels" "" [lindex $earliest 0] [lindex $latest 0] $skew $::env(SKEW_LIMIT)]
puts $out "earliest   [lindex $earliest 1]"
puts $out "latest     [lindex $latest 1]"
foreach {title rows} $path_lists {
  puts $out ""
  puts $out $title
  if {![llength $rows]} {
    puts $out "  none"
  }
  foreach row $rows {
    lassign $row slack start end levels
    puts $out [format "%9.1f  %s" $slack $levels]
    puts $out "           from $start"
    puts $out "           to   $end"
  }
}
puts $out ""
puts $out "$result[expr {[llength $failures] ? ": [join $failures {; }]" : ""}]"
close $out

set out [open $out_dir/$run.row w]
puts $out [format "%s %s %.1f %.1f %d %.1f %.1f %d %.1f %s" $corner $mode $setup_wns $setup_tns $setup_violators \
  $hold_wns $hold_tns $hold_violators $skew $result]
close $out

# Full reports of the worst paths across the boundary. A register is named
# by its instance, since the search gives its output as the startpoint.
set out [open $out_dir/${run}_paths.rpt w]
close $out
foreach {delay rows} [list max [lindex $path_lists 3] min [lindex $path_lists 7]] {
  foreach row [lrange $rows 0 1] {
    lassign $row slack start end levels start_pin end_pin
    set from [expr {[get_property $start_pin is_port] ? $start_pin : [get_cells -of_objects $start_pin]}]
    report_checks -path_delay $delay -from $from -to $end_pin -format full_clock_expanded -digits 1 \
      >> $out_dir/${run}_paths.rpt
  }
}

if {[llength $failures]} {
  error "flat timing $corner $mode: [join $failures {; }]"
}
puts "flat timing $corner $mode: PASS"
