source flow/common/session.tcl

foreach name {DEF SPEF OUT MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF} {
  if {![info exists ::env($name)]} {
    error "spine report: $name is not set"
  }
}
set input_files [concat $::env(DEF) $::env(SPEF) $::env(MACRO_LEFS) $::env(MACRO_LIBS_SS) $::env(MACRO_LIBS_FF)]
if {[info exists ::env(NOTES)]} {
  lappend input_files $::env(NOTES)
}
foreach file $input_files {
  if {![file readable $file]} {
    error "spine report: $file is missing"
  }
}

# ROUTED TOP
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach file [concat [kit_liberty $corner] $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $file
  }
}
read_def $::env(DEF)
# Timed in the functional mode, as sign-off times it.
set ::clock_tree_built 1
read_sdc constraints/nbf_array.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS AND THEIR DATA PINS
# The kit's scan flops carry no test_cell, so the scan input is dropped by
# its pin name (SI). The scan enable drops out as a constant of the mode.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getMTerm] getName] ne "SI"} {
    dict set data_pins $iterm 1
  }
}

proc plain {name} {
  string map {\\ {}} $name
}

proc is_macro {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Nets from the given ones forward through gates to register data pins.
# Returns the data pins reached and every net passed.
proc walk_forward {nets} {
  set seen [dict create]
  set reached [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[dict exists $::registers $sink]} {
        if {[dict exists $::data_pins $iterm]} {
          dict set reached $iterm 1
        }
        continue
      }
      foreach output [$sink getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list [dict keys $reached] [dict keys $seen]
}

proc forward_of {inst} {
  if {![dict exists $::forward $inst]} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    dict set ::forward $inst [walk_forward $nets]
  }
  dict get $::forward $inst
}

# Nets from a data pin back through gates to the registers that drive it.
proc fanin_nets {iterm} {
  set nets [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $::registers $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict keys $seen
}

# SRAM FAN-OUT
# Every SRAM read is followed forward, register by register, and each data
# pin reached remembers the registers that feed it. Macros end the walk.
set tile_master nbf_tile
set forward [dict create]
set feeders [dict create]
set srams {}
foreach inst [$block getInsts] {
  if {[is_macro $inst] && [[$inst getMaster] getName] ne $tile_master} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  error "spine report: no SRAM in $::env(DEF)"
}
set expanded [dict create]
foreach sram $srams {
  dict set expanded $sram 1
}
set front $srams
for {set depth 1} {$depth <= 10 && [llength $front]} {incr depth} {
  set next {}
  foreach inst $front {
    foreach iterm [lindex [forward_of $inst] 0] {
      dict lappend feeders $iterm $inst
      set sink [$iterm getInst]
      if {![is_macro $sink] && ![dict exists $expanded $sink]} {
        dict set expanded $sink 1
        lappend next $sink
      }
    }
  }
  set front $next
}

# Stages of one tile pin, from its SRAM forward, as {starts end} pairs.
proc trace_pin {pin} {
  set stages {}
  set end $pin
  while {1} {
    if {![dict exists $::feeders $end]} {
      error "spine report: [pin_name $end] is not reached from an SRAM"
    }
    set starts [lsort -unique [dict get $::feeders $end]]
    set stages [linsert $stages 0 [list $starts $end]]
    set macros [lmap inst $starts {expr {[is_macro $inst] ? $inst : [continue]}}]
    if {[llength $macros] == [llength $starts]} {
      return $stages
    }
    if {[llength $starts] != 1} {
      error "spine report: [pin_name $end] is fed by [llength $starts] registers on the route"
    }
    set flop [lindex $starts 0]
    set inputs [lmap iterm [$flop getITerms] {expr {[dict exists $::feeders $iterm] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      error "spine report: [plain [$flop getName]] has [llength $inputs] data pins on the route"
    }
    set end [lindex $inputs 0]
    if {[llength $stages] > 10} {
      error "spine report: [pin_name $pin] has more than 10 stages"
    }
  }
}

# Worst slack of a stage, with every end pin timed from the stage's starts.
set timed [dict create]
proc worst_slack {starts ends kind corner} {
  set key [list $kind $corner [lsort $starts] [lsort $ends]]
  if {[dict exists $::timed $key]} {
    return [dict get $::timed $key]
  }
  set paths [find_timing_paths -from [lmap inst $starts {sta::db_to_sta_inst $inst}] \
    -to [lmap iterm $ends {sta::db_to_sta_pin $iterm}] -path_delay $kind -corner $corner \
    -group_path_count [llength $ends] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set worst ""
  foreach path $paths {
    dict set reached [get_full_name [$path pin]] 1
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {[dict size $reached] != [llength $ends]} {
    error "spine report: $kind paths at $corner reach [dict size $reached] of [llength $ends] pins from [plain [[lindex $starts 0] getName]]"
  }
  dict set ::timed $key $worst
  return $worst
}

# One name for a stage's registers or pins: bit indices dropped, and other
# indices that differ listed in one bracket.
proc stage_name {names} {
  set names [lsort -unique [lmap name $names {regsub {\[\d+\]$} [regsub {\$.*$} [plain $name] {}] {}}]]
  set shapes [lsort -unique [lmap name $names {regsub -all {\[\d+\]} $name {[]}}]]
  if {[llength $names] == 1 || [llength $shapes] > 1} {
    return [join $names ", "]
  }
  set parts [regexp -all -inline {\[\d+\]|[^\[]+} [lindex $names 0]]
  set merged {}
  foreach part $parts index [lsearch -all $parts *] {
    if {![string match {\[*} $part]} {
      append merged $part
      continue
    }
    set values {}
    foreach name $names {
      lappend values [string trim [lindex [regexp -all -inline {\[\d+\]|[^\[]+} $name] $index] {[]}]
    }
    append merged "\[[join [lsort -integer -unique $values] ,]\]"
  }
  return $merged
}

# ROUTES BY TILE
# Broadcast pins bc_* and coefficient pins tbl_* of each tile, traced back to
# their SRAM. Pins of those names that no SRAM reaches are listed, not timed.
set latency {broadcast 6 table 7}  ;# edges, as specified
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    regexp {\[(\d+)\]} [plain [$inst getName]] -> number
    lappend tiles [list $number $inst]
  }
}
if {[llength $tiles] != 8} {
  error "spine report: found [llength $tiles] tiles, not 8"
}
set rows [dict create broadcast {} table {}]
set summary {}
set widths [dict create]
set untraced [dict create]
set table_srams {}
foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry number tile
  set line [list $number]
  foreach {route pattern} {broadcast bc_* table tbl_*} {
    set pins {}
    set buses [dict create]
    foreach iterm [$tile getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || ![string match $pattern $name]} {
        continue
      }
      set bus [regsub {\[\d+\]$} $name {}]
      if {[dict exists $feeders $iterm]} {
        lappend pins $iterm
        dict set buses $bus traced 1
      } else {
        dict set buses $bus untraced 1
        dict set untraced $route $bus 1
      }
    }
    dict for {bus kinds} $buses {
      if {[dict size $kinds] > 1} {
        error "spine report: tile $number $bus is only partly reached from an SRAM"
      }
    }
    if {[llength $pins] == 0} {
      error "spine report: no $pattern pin of tile $number is reached from an SRAM"
    }
    dict lappend widths $route [llength $pins]

    # Stages over the bits
    set chains [lmap pin $pins {trace_pin $pin}]
    set counts [lsort -unique [lmap chain $chains {llength $chain}]]
    if {[llength $counts] != 1} {
      error "spine report: $route bits of tile $number have $counts stages"
    }
    set worst_stage ""
    set worst_setup ""
    set route_wire 0.0
    for {set stage 0} {$stage < $counts} {incr stage} {
      set starts {}
      set ends {}
      foreach chain $chains {
        lassign [lindex $chain $stage] from to
        lappend starts {*}$from
        lappend ends $to
      }
      set starts [lsort -unique $starts]

      # Wire of the nets between the stage's starts and ends
      set forward_nets [dict create]
      foreach inst $starts {
        foreach net [lindex [forward_of $inst] 1] {
          dict set forward_nets $net 1
        }
      }
      set stage_nets [dict create]
      foreach iterm $ends {
        foreach net [fanin_nets $iterm] {
          if {[dict exists $forward_nets $net]} {
            dict set stage_nets $net 1
          }
        }
      }
      set wire 0.0
      foreach net [dict keys $stage_nets] {
        if {[$net getWire] eq "NULL"} {
          error "spine report: net [plain [$net getName]] on the $route route of tile $number has no routed wire"
        }
        set wire [expr {$wire + [[$net getWire] getLength] / double($dbu)}]
      }
      set route_wire [expr {$route_wire + $wire}]

      set setup [worst_slack $starts $ends max SS]
      set hold [worst_slack $starts $ends min FF]
      if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
        set worst_stage [expr {$stage + 1}]
      }
      puts "spine report: tile $number $route stage [expr {$stage + 1}]: [llength $starts] starts, [llength $ends] ends, [dict size $stage_nets] nets"
      set end_names [lmap iterm $ends {expr {[is_macro [$iterm getInst]] ? [pin_name $iterm] : [[$iterm getInst] getName]}}]
      dict lappend rows $route [list $number [expr {$stage + 1}] \
        [stage_name [lmap inst $starts {$inst getName}]] [stage_name $end_names] \
        [format %.1f $setup] [format %.1f $hold] [format %.0f $wire]]
    }

    # Latency from the launching edge to the tile's input register
    set edges $counts
    if {$route eq "table"} {
      set sources [lindex $chains 0 0 0]
      foreach chain $chains {
        if {[lindex $chain 0 0] ne $sources} {
          error "spine report: coefficient bits of tile $number come from different SRAMs"
        }
      }
      if {[llength $sources] != 1 || $sources in $table_srams} {
        error "spine report: tile $number has no table SRAM of its own"
      }
      lappend table_srams $sources

      # Index stages out to the SRAM's address
      set index_counts {}
      foreach iterm [$tile getITerms] {
        if {![$iterm isOutputSignal] || ![string match tbl_index* [[$iterm getMTerm] getName]]} {
          continue
        }
        set reached [lindex [walk_forward [list [$iterm getNet]]] 0]
        set depth 1
        while {$sources ni [lmap pin $reached {$pin getInst}]} {
          if {[incr depth] > 10 || [llength $reached] == 0} {
            error "spine report: [pin_name $iterm] does not reach its table SRAM"
          }
          set next {}
          foreach pin $reached {
            if {![is_macro [$pin getInst]]} {
              lappend next {*}[lindex [forward_of [$pin getInst]] 0]
            }
          }
          set reached [lsort -unique $next]
        }
        lappend index_counts $depth
      }
      set index_counts [lsort -unique $index_counts]
      if {[llength $index_counts] != 1} {
        error "spine report: index bits of tile $number have $index_counts stages"
      }
      set edges [expr {$index_counts + $counts}]
    }
    if {$edges != [dict get $latency $route]} {
      error "spine report: $route latency of tile $number is $edges edges, not [dict get $latency $route]"
    }
    lappend line $counts
    if {$route eq "table"} {
      lappend line $edges
    }
    lappend line $worst_stage [format %.1f $worst_setup] [format %.0f $route_wire]
  }
  lappend summary $line
}
dict for {route counts} $widths {
  if {[llength [lsort -unique $counts]] != 1} {
    error "spine report: tiles differ in $route width: $counts"
  }
}

# REPORT
proc write_table {out columns lines} {
  set widths {}
  foreach column $columns index [lsearch -all $columns *] {
    set width [string length $column]
    foreach line $lines {
      set width [expr {max($width, [string length [lindex $line $index]])}]
    }
    lappend widths $width
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  puts $out $rule
  puts $out [string trimright [join [lmap column $columns width $widths {format "%-*s" $width $column}] " "]]
  puts $out $rule
  foreach line $lines {
    puts $out [string trimright [join [lmap item $line width $widths {format "%-*s" $width $item}] " "]]
  }
  puts $out $rule
  puts $out ""
}

proc heading {out text mark} {
  puts $out $text
  puts $out [string repeat $mark [string length $text]]
  puts $out ""
}

set out [open $::env(OUT) w]
heading $out "Spine routes by tile" =
puts $out "The tables give every register-to-register stage of the broadcast route"
puts $out "([lindex [dict get $widths broadcast] 0] bits per tile, from the import buffer SRAMs) and of the table"
puts $out "return route ([lindex [dict get $widths table] 0] bits per tile, from the tile's table SRAM) to the"
puts $out "tile's input pins. Setup slack is the worst at SS and hold slack the"
puts $out "worst at FF over the route's bits, in ps. Wire is the routed length of the"
puts $out "nets between the stage's registers, in um."
foreach route {broadcast table} {
  if {[dict exists $untraced $route]} {
    set names [lsort [dict keys [dict get $untraced $route]]]
    puts $out "Pins [join $names {, }] of the $route route are driven from no SRAM and are left out."
  }
}
puts $out ""
if {[info exists ::env(SOURCE)]} {
  puts $out "Generated by scripts/spine_report.tcl (make doc-spine) from $::env(SOURCE)."
  puts $out ""
}

heading $out "Summary" -
write_table $out {tile bc_stages bc_worst_stage bc_setup_ps bc_wire_um \
  tbl_stages tbl_round_trip tbl_worst_stage tbl_setup_ps tbl_wire_um} $summary

set columns {tile stage from to setup_ss_ps hold_ff_ps wire_um}
heading $out "Broadcast" -
write_table $out $columns [dict get $rows broadcast]
heading $out "Table return" -
write_table $out $columns [dict get $rows table]

# Notes written by hand go below the generated tables.
if {[info exists ::env(NOTES)]} {
  set in [open $::env(NOTES)]
  puts -nonewline $out [read $in]
  close $in
}
close $out
puts "spine report: [llength $summary] tiles in $::env(OUT)"
