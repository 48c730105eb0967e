source flow/common/session.tcl
source scripts/scan_stitch.tcl
source scripts/scan_top.tcl

set changes $::env(ECO_CHANGES)
set prefix eco1_

# TWO CORNERS
define_corners SS FF
read_db $::env(IN_DB)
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
set_extraction_rules_file $kit_dir/rcx_patterns.rules

set block [ord::get_db_block]
set db [ord::get_db]
file delete $stage_dir/slack.txt $stage_dir/steps.txt

proc step_time {name start} {
  set out [open $::stage_dir/steps.txt a]
  puts $out [format "%-24s %6d s" $name [expr {[clock seconds] - $start}]]
  close $out
}

proc report_slack {label} {
  set out [open $::stage_dir/slack.txt a]
  foreach corner {SS FF} {
    puts $out [format "%-22s %s setup %7.1f ps (TNS %8.1f), hold %7.1f ps (TNS %8.1f)" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts $out [format "%-22s SS setup at ports %7.1f ps, FF hold at ports %7.1f ps" $label \
    [port_slack max SS] [port_slack min FF]]
  close $out
}

# Worst slack of the paths that start or end at a data port.
proc port_slack {kind corner} {
  set worst 1e9
  foreach direction {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach path [find_timing_paths -path_delay $kind $direction $ports -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# BEFORE THE CHANGE
set start [clock seconds]
extract_parasitics -for_timing
report_slack "1.1 routed"
step_time extraction $start

# FREEZE THE 1.1 CELLS
# Every cell of 1.1 keeps its place and size: it is locked for the
# legalizer and left alone by repair. Only the nets that the change
# reconnects may get buffers.
remove_fillers
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
set start [clock seconds]
global_route
global_route -start_incremental
step_time global_route $start

# NETLIST CHANGE
# Cells and nets of the new cones are named with the ECO's prefix. Each
# reference names a new net, an existing register or macro output, or a
# port.
set touched [dict create]
proc reference_net {reference} {
  global block prefix touched
  lassign [split $reference :] kind name
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    port {
      # An input port feeds the logic through its port buffer, which hold
      # buffers may precede.
      set net [[$block findBTerm $name] getNet]
      set port_net $net
      for {set depth 0} {$depth < 8} {incr depth} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
          set net $port_net
          break
        }
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
        if {[string match input* [$buffer getName]]} {
          break
        }
      }
    }
    anchor {
      set pin [lindex [split $reference :] end]
      set inst_name [join [lrange [split $reference :] 1 end-1] :]
      set inst [$block findInst $inst_name]
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}net_[$inst getId]_$pin]
        $iterm connect $net
      }
    }
    default {
      error "unknown reference $reference"
    }
  }
  dict set touched [$net getName] 1
  return $net
}

set new_cells {}
set new_flops {}
set old_nets {}
set in [open $changes]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    flop {
      # Brackets are escaped as in the names of the 1.1 flops, so that the
      # netlist and SPEF writers keep them in the name.
      lassign $fields - name plain
      set master [$db findMaster [dict get $scan_twins $plain]]
      set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
      lappend new_flops $inst
      lappend new_cells $inst
    }
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $fields - name pin reference
      [[$block findInst $name] findITerm $pin] connect [reference_net $reference]
    }
    sink {
      lassign $fields - name pin reference
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
      }
      $iterm connect [reference_net $reference]
    }
    output {
      lassign $fields - name pin
      reference_net "anchor:$name:$pin"
    }
    default {
      error "unknown change: $line"
    }
  }
}
close $in

# DEAD LOGIC
# The old cones lose their registers. Whatever then drives nothing is
# removed, back to the registers, macros and ports.
set removed {}
proc sweep_net {net} {
  global removed touched
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        lappend inputs $input
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    foreach name [lsort -unique [lmap input $inputs {$input getName}]] {
      dict set touched $name 1
      set input [[ord::get_db_block] findNet $name]
      if {$input ne "NULL"} {
        sweep_net $input
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep_net $net
  }
}
puts "netlist change: [llength $new_cells] cells added, [llength $removed] removed"

# PLACE THE NEW CELLS
# Each new cell starts at the mean of the pins it connects to, on nets of
# up to 32 pins, and the legalizer then finds it a free site. New cells are
# seeded from placed neighbours first, in passes.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

set placed [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
  # The last passes take wide nets too, for cells that have no other.
  set widest [expr {$pass < 8 ? 32 : 100000}]
  foreach inst $new_cells {
    if {$pass >= 8 && [dict exists $placed [$inst getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $frozen [$neighbour getName]]} {
          lassign [pin_location $other] x y
        } elseif {[dict exists $placed [$neighbour getName]]} {
          lassign [dict get $placed [$neighbour getName]] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} {
      dict set placed [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new flop hangs from the leaf of the nearest 1.1 flop that the clock
# tree feeds without a clock gate, so it shares that leaf's arrival.
proc ungated_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf $net
  while {1} {
    if {[llength [$net getBTerms]]} {
      return $leaf
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set clock_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && [$inst findITerm SI] ne "NULL"
      && [scan_clock_port [$inst findITerm CLK]] eq "core_clk"} {
    lappend clock_flops $inst
  }
}
set out [open $stage_dir/new_flops.txt w]
foreach flop $new_flops {
  set best ""
  set best_leaf ""
  foreach other $clock_flops {
    set leaf [ungated_leaf $other]
    if {$leaf eq ""} {
      continue
    }
    if {$best eq "" || [distance $flop $other] < [distance $flop $best]} {
      set best $other
      set best_leaf $leaf
    }
  }
  [$flop findITerm CLK] connect $best_leaf
  dict set touched [$best_leaf getName] 1
  # The scan enable comes from the same flop's branch of the enable tree.
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set touched [$enable getName] 1
  puts $out "[$flop getName] clock [$best_leaf getName], scan enable [$enable getName] (as [$best getName])"
}

# SCAN
# The new flops go into the core_clk chain of the nearest 1.1 flop, just
# ahead of it, so the chain gains them without a new port.
set chain_next [lindex $clock_flops 0]
foreach other $clock_flops {
  if {[distance [lindex $new_flops 0] $other] < [distance [lindex $new_flops 0] $chain_next]} {
    set chain_next $other
  }
}
set scan_in [$chain_next findITerm SI]
set net [$scan_in getNet]
dict set touched [$net getName] 1
$scan_in disconnect
foreach flop $new_flops {
  [$flop findITerm SI] connect $net
  set net [[$flop findITerm QN] getNet]
}
$scan_in connect $net
puts $out "chain: inserted ahead of [$chain_next getName]"
puts $out "chain lengths: [top_chain_check]"
close $out

# LEGALIZE
set start [clock seconds]
detailed_placement
check_placement
step_time placement $start

# The nets whose pins changed lose their wires and are routed again whole.
set rerouted 0
dict for {name -} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set start [clock seconds]
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "global routes"
step_time global_route_change $start

# REPAIR ON GLOBAL ROUTES
# Repair may only add buffers on new nets and on the nets that the change
# reconnected, and size the new cells. The margins are the flow's.
set keep_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![string match ${prefix}* [$net getName]]
      && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
    lappend keep_nets $net
  }
}
set keep_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend keep_cells $inst
  }
}
foreach net $keep_nets {
  $net setDoNotTouch 1
}

proc repair_round {label} {
  global block stage_dir
  set start [clock seconds]
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 35
  input_hold_view 7 {fab_clk {^(ahb_h.*|fab_rst_n|scan_in\[16\])$} core_clk .}
  repair_hold 5 -max_buffer_percent 2
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  detailed_placement
  check_placement
  global_route -end_incremental
  set out [open $stage_dir/repair.txt a]
  puts $out "$label: [expr {[llength [$block getInsts]] - $before}] cells added"
  close $out
  step_time "repair $label" $start
}
repair_round "on global routes"

# DETAILED ROUTE
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
proc route_and_fill {label} {
  global fillers stage_dir
  set start [clock seconds]
  filler_placement $fillers
  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -droute_time_limit 2400 -verbose 1
  step_time "detailed route $label" $start
}
route_and_fill "after the change"

# REPAIR ON EXTRACTED WIRES
set start [clock seconds]
extract_parasitics -for_timing
report_slack "routed"
step_time extraction $start
remove_fillers
global_route
repair_round "on extracted wires"
route_and_fill "after repair"

# RESULTS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    $inst setPlacementStatus [dict get $frozen $name]
  }
}
foreach inst $keep_cells {
  $inst setDoNotTouch 0
}
foreach net $keep_nets {
  $net setDoNotTouch 0
}
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set in [open $stage_dir/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
check_placement -verbose
check_wiring
save_stage

set start [clock seconds]
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef $stage_dir/$level.spef
step_time extraction $start
report_slack "final"
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/hold_$corner.rpt
}
report_checks -path_delay max -scenes SS -through [get_pins u_table.host_read_q*/D] -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $stage_dir/read_path_SS.rpt

set out [open $stage_dir/eco.txt w]
puts $out "cells added by the change [llength $new_cells]"
puts $out "cells removed [llength $removed]"
puts $out "nets rerouted by the change $rerouted"
puts $out "router violations $violations"
close $out
set out [open $stage_dir/removed_cells.txt w]
puts $out [join [lsort $removed] \n]
close $out

report_stage final
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $stage_dir/drc.rpt"
}
