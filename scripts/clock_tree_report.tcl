source flow/common/kit.tcl
set_thread_count 4

foreach name {LEVEL DB CORNER OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock tree report: $name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
foreach file [concat $::env(DB) [kit_liberty $corner] [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]] {
  if {![file readable $file]} {
    error "clock tree report: $file is missing"
  }
}

# DESIGN AND WIRES
# One corner a session, with the routed SPEF where there is one and the
# placement estimates otherwise.
read_db $::env(DB)
foreach file [kit_liberty $corner] {
  read_liberty $file
}
if {[info exists ::env(MACRO_LIBS)]} {
  foreach file $::env(MACRO_LIBS) {
    read_liberty $file
  }
}
set ::clock_tree_built 1
read_sdc constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
# Arrivals are read without on-chip variation, as the sign-off figure is.
unset_timing_derate
source $kit_rc_file
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires "SPEF"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock tree report: no timing pin $name"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock tree report: no clock arrival at $name"
  }
  return $value
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return register
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return buffer
  }
  return other
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# TREE WALK
# Each cell on the clock net records its depth in cells from the pin, the
# gates above it and its arrival. A buffer above every gate is part of the
# trunk; one below a gate is a leaf buffer.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL"} {
  error "clock tree report: no core_clk port"
}
set cells {}
set sinks {}
set gate_sinks {}
set queue [list [list [$clock_port getNet] 0 "" 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth gate gated
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind $inst]
    set name [$inst getName]
    set time [arrival $iterm]
    switch $kind {
      register - macro {
        if {$kind eq "register" && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend sinks [list $name $kind $depth $gate $time [center $inst] [[$iterm getMTerm] getName]]
        if {$gate ne ""} {
          dict lappend gate_sinks $gate [center $inst]
        }
      }
      buffer - gate {
        set out [output_iterm $inst]
        if {$out eq ""} {
          continue
        }
        if {$kind eq "gate" && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set role [expr {$kind eq "gate" ? "gate" : ($gated ? "leaf" : ($depth == 0 ? "root" : "trunk"))}]
        lappend cells [list $name [[$inst getMaster] getName] $role $depth $time [arrival $out] [center $inst]]
        set next_gate [expr {$kind eq "gate" ? $name : $gate}]
        set next_gated [expr {$gated || $kind eq "gate"}]
        lappend queue [list [$out getNet] [expr {$depth + 1}] $next_gate $next_gated]
      }
      default {
        error "clock tree report: $name ([[$inst getMaster] getName]) on the clock net"
      }
    }
  }
}
if {[llength $sinks] == 0} {
  error "clock tree report: the walk from core_clk found no register"
}

# CELL LIST
set out [open $out_dir/clock_cells.tsv w]
puts $out "instance\tcell\trole\tdepth\tin_ps\tout_ps\tx_um\ty_um"
foreach cell $cells {
  lassign $cell name master role depth in_time out_time location
  puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.2f\t%.2f" [string map {\\ {}} $name] $master $role $depth \
    $in_time $out_time [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
}
close $out

proc stats {values} {
  if {[llength $values] == 0} {
    return [list 0 0.0 0.0 0.0]
  }
  set sum [tcl::mathop::+ 0.0 {*}$values]
  list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set report [open $out_dir/clock_tree.txt w]
puts $report "$level core_clk at $corner, wires from the $wires"
puts $report ""

# SINKS
puts $report [format "%-28s %6s %8s %8s %8s" sinks count mean min max]
foreach {label filter} {
  "registers, all" {$kind eq "register"}
  "registers behind a gate" {$kind eq "register" && $gate ne ""}
  "registers on the trunk" {$kind eq "register" && $gate eq ""}
  "macro clock pins" {$kind eq "macro"}
} {
  set times {}
  foreach sink $sinks {
    lassign $sink name kind depth gate time
    if $filter {
      lappend times $time
    }
  }
  lassign [stats $times] count mean low high
  puts $report [format "%-28s %6d %8.1f %8.1f %8.1f" $label $count $mean $low $high]
}
puts $report ""

# LEVELS
# Arrival at each role's input pin and the delay through its cells.
puts $report [format "%-8s %6s %10s %10s %10s %10s" role cells "in mean" "in max" "delay" "depths"]
foreach role {root trunk gate leaf} {
  set inputs {}
  set delays {}
  set depths {}
  foreach cell $cells {
    lassign $cell name master cell_role depth in_time out_time
    if {$cell_role eq $role} {
      lappend inputs $in_time
      lappend delays [expr {$out_time - $in_time}]
      lappend depths $depth
    }
  }
  lassign [stats $inputs] count in_mean in_low in_high
  lassign [stats $delays] count delay_mean
  lassign [stats $depths] count depth_mean depth_low depth_high
  puts $report [format "%-8s %6d %10.1f %10.1f %10.1f %5d-%-4d" $role $count $in_mean $in_high $delay_mean \
    [expr {int($depth_low)}] [expr {int($depth_high)}]]
}
puts $report ""

# Cells from the pin to each register.
set histogram {}
foreach sink $sinks {
  lassign $sink name kind depth
  if {$kind eq "register"} {
    dict incr histogram $depth
  }
}
puts $report "cells from the pin to a register: [join [lmap depth [lsort -integer [dict keys $histogram]] {format "%d:%d" $depth [dict get $histogram $depth]}] {  }]"

# Cells by master.
set masters {}
foreach cell $cells {
  dict incr masters [lindex $cell 1]
}
puts $report "clock cells by master: [join [lmap master [lsort [dict keys $masters]] {format "%s %d" [regsub {_ASAP7_75t_.*} $master {}] [dict get $masters $master]}] {, }]"
puts $report ""

# GATE PLACEMENT
# Distance from each clock gate to the centroid of the registers behind it,
# and the half perimeter of their box.
set offsets {}
set spans {}
set fanouts {}
set gate_out [open $out_dir/clock_gates.tsv w]
puts $gate_out "gate\tregisters\toffset_um\tspan_um\tclk_ps"
foreach cell $cells {
  lassign $cell name master role depth in_time out_time location
  if {$role ne "gate" || ![dict exists $gate_sinks $name]} {
    continue
  }
  set points [dict get $gate_sinks $name]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set cx [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $ys]}]
  set offset [expr {(abs([lindex $location 0] - $cx) + abs([lindex $location 1] - $cy)) / $dbu}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lappend offsets $offset
  lappend spans $span
  lappend fanouts [llength $points]
  puts $gate_out [format "%s\t%d\t%.1f\t%.1f\t%.1f" [string map {\\ {}} $name] [llength $points] $offset $span $in_time]
}
close $gate_out
lassign [stats $offsets] count offset_mean offset_low offset_high
lassign [stats $spans] count span_mean span_low span_high
lassign [stats $fanouts] count fanout_mean fanout_low fanout_high
puts $report [format "clock gates %d: registers %.0f mean (%d to %d)" $count $fanout_mean [expr {int($fanout_low)}] [expr {int($fanout_high)}]]
puts $report [format "  gate to centroid of its registers %.1f um mean, %.1f um max" $offset_mean $offset_high]
puts $report [format "  half perimeter of its registers   %.1f um mean, %.1f um max" $span_mean $span_high]

# POWER ESTIMATE
# With POWER set, the clock cells' power at this corner by role, for
# judging trees between sign-off runs. Ungated cells toggle every cycle, so
# their figure is firm; cells behind a gate take the default activity of
# the gate's enable, so theirs is an estimate.
if {[info exists ::env(POWER)] && $::env(POWER) ne ""} {
  set names [lmap cell $cells {lindex $cell 0}]
  set by_role {}
  foreach cell $cells {
    dict set by_role [string map {\\ {}} [lindex $cell 0]] [lindex $cell 2]
  }
  report_power -instances [get_cells $names] -digits 6 > $out_dir/clock_power_cells.txt
  set in [open $out_dir/clock_power_cells.txt]
  set lines [split [read $in] "\n"]
  close $in
  set sums {}
  set read 0
  foreach line $lines {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
      lassign $line internal switching leakage total name
      set name [string map {\\ {}} $name]
      if {![dict exists $by_role $name]} {
        error "clock tree report: power line for $name, which is not a clock cell"
      }
      set role [dict get $by_role $name]
      foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
        dict set sums $role $key [expr {[dict exists $sums $role $key] ? [dict get $sums $role $key] + $value : $value}]
      }
      incr read
    }
  }
  if {$read != [llength $names]} {
    error "clock tree report: power read for $read of [llength $names] clock cells"
  }
  puts $report [format "%-8s %10s %10s %10s %10s   (mW at %s, estimate)" role internal switching leakage total $corner]
  set all 0.0
  foreach role {root trunk gate leaf} {
    if {![dict exists $sums $role]} {
      continue
    }
    set row [dict get $sums $role]
    puts $report [format "%-8s %10.3f %10.3f %10.3f %10.3f" $role [expr {[dict get $row internal] * 1e3}] \
      [expr {[dict get $row switching] * 1e3}] [expr {[dict get $row leakage] * 1e3}] [expr {[dict get $row total] * 1e3}]]
    set all [expr {$all + [dict get $row total]}]
  }
  puts $report [format "%-8s %43.3f" all [expr {$all * 1e3}]]
}
close $report

set in [open $out_dir/clock_tree.txt]
puts [read $in]
close $in
