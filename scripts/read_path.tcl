# Host table read path of the top: the worst setup path at SS from each
# table SRAM's read data to the host read register of the table spine, and
# the worst port paths, in the functional mode with its OCV and
# uncertainty. One corner a session. Writes read_path.txt in OUT_DIR and
# fails if a table SRAM that REQUIRE_SRAMS asks for has no timed path, or
# if any such path misses.
source flow/common/kit.tcl
set_thread_count 4

foreach name {DB SPEF OUT_DIR MACRO_LIBS REQUIRE_SRAMS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "read path: $name is not set"
  }
}
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
foreach file [concat $::env(DB) $::env(SPEF) [kit_liberty SS] $::env(MACRO_LIBS)] {
  if {![file readable $file]} {
    error "read path: $file is missing"
  }
}

# DESIGN AND WIRES
read_db $::env(DB)
foreach file [concat [kit_liberty SS] $::env(MACRO_LIBS)] {
  read_liberty $file
}
set ::clock_tree_built 1
read_sdc constraints/nbf_array.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc plain {name} {
  string map {\\ {}} $name
}

# TABLE SRAMS
# The table SRAMs sit under u_table.g_tooth[T].g_tile[K]; the host read
# register is u_table.host_read_q.
set srams {}
foreach inst [get_cells u_table*] {
  set name [plain [get_full_name $inst]]
  if {[string match u_table.g_tooth*u_ram* $name] && [get_property $inst ref_name] eq "fakeram_256x128"} {
    lappend srams [get_full_name $inst]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 8} {
  error "read path: found [llength $srams] table SRAMs, expected 8"
}
set ends {}
foreach pin [all_registers -data_pins] {
  if {[string match u_table.host_read_q* [plain [get_full_name $pin]]] && [get_property $pin lib_pin_name] eq "D"} {
    lappend ends $pin
  }
}
if {[llength $ends] == 0} {
  error "read path: no data pin of u_table.host_read_q"
}

set out [open $out_dir/read_path.txt w]
puts $out "# worst setup at SS, func mode, from each table SRAM's read data to u_table.host_read_q"
puts $out "# written by scripts/read_path.tcl from [file tail $::env(DB)] and [file tail $::env(SPEF)]"
puts $out [format "%-40s %10s %10s  %s" sram slack_ps arrival_ps endpoint]
set failures 0
set timed 0
set worst ""
foreach sram $srams {
  set paths [find_timing_paths -from [get_pins $sram/rd_out*] -to $ends -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out [format "%-40s %10s %10s  %s" [plain $sram] -- -- "no path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  incr timed
  if {$slack < 0} {
    incr failures
  }
  if {$worst eq "" || $slack < [get_property $worst slack]} {
    set worst $path
  }
  puts $out [format "%-40s %+10.1f %10.1f  %s" [plain $sram] $slack [get_property $path arrival] \
    [plain [get_full_name [get_property $path endpoint]]]]
}

# PORTS
puts $out ""
puts $out "# worst setup at SS, func mode, at the ports"
foreach {label from to} [list "inputs to registers" [all_inputs -no_clocks] [all_registers -data_pins] \
                              "registers to outputs" [all_registers -clock_pins] [all_outputs]] {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "read path: no timed path from $label"
  }
  set path [lindex $paths 0]
  puts $out [format "%-22s %+8.1f ps  %s -> %s" $label [get_property $path slack] \
    [plain [get_full_name [get_property $path startpoint]]] [plain [get_full_name [get_property $path endpoint]]]]
}
if {$worst ne ""} {
  puts $out ""
  puts $out "# the worst read path"
  close $out
  report_checks -path_delay max -from [get_property $worst startpoint] -to [get_property $worst endpoint] \
    -fields {fanout cap slew} -digits 1 >> $out_dir/read_path.txt
} else {
  close $out
}
puts "read path: $timed of [llength $srams] table SRAMs timed, $failures missing, written to $out_dir/read_path.txt"
if {$timed < $::env(REQUIRE_SRAMS) || $failures > 0} {
  error "read path: $timed table SRAMs timed against $::env(REQUIRE_SRAMS) required, $failures missing"
}
