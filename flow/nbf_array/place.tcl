source flow/common/session.tcl
source scripts/scan_stitch.tcl
source scripts/scan_top.tcl
open_stage $::env(IN_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# MACROS BY ROLE
# Roles follow the instance names: tiles by index, SRAMs by their unit.
set tiles {}
set rams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "nbf_tile"} {
    regexp {g_tile\\?\[(\d+)\\?\]} $name -> tile
    dict set tiles $tile $inst
  } elseif {$master eq "fakeram_256x128"} {
    if {[regexp {g_tooth\\?\[(\d+)\\?\]\.g_tile\\?\[(\d+)\\?\]} $name -> tooth tile]} {
      dict set rams table[expr {2 * $tooth + $tile}] $inst
    } elseif {[regexp {g_buffer\\?\[(\d+)\\?\]} $name -> buffer]} {
      dict set rams import$buffer $inst
    } elseif {[string match u_home.* $name]} {
      dict set rams home $inst
    }
  }
}

# The teeth and their tiles, as the RTL numbers them.
set teeth {0 {0 1} 1 {2 3} 2 {4 5 6 7}}

proc box {inst} {
  set b [$inst getBBox]
  list [microns [$b xMin]] [microns [$b yMin]] [microns [$b xMax]] [microns [$b yMax]]
}

# Centre of the instance's signal pins that match the pattern, moved off the
# macro by the given distance across the edge that holds them.
proc pin_point {inst pattern away} {
  lassign [box $inst] x0 y0 x1 y1
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![string match $pattern [[$iterm getMTerm] getName]]} {
      continue
    }
    set b [$iterm getBBox]
    set sx [expr {$sx + ([$b xMin] + [$b xMax]) / 2.0}]
    set sy [expr {$sy + ([$b yMin] + [$b yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sx / $count / $::dbu}]
  set y [expr {$sy / $count / $::dbu}]
  set gaps [dict create left [expr {$x - $x0}] right [expr {$x1 - $x}] bottom [expr {$y - $y0}] top [expr {$y1 - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $side {
    left   { set x [expr {$x0 - $away}] }
    right  { set x [expr {$x1 + $away}] }
    bottom { set y [expr {$y0 - $away}] }
    top    { set y [expr {$y1 + $away}] }
  }
  list $x $y
}

proc midpoint {a b} {
  list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

# FREE ROW AREA
# A map of 2 um squares holds the row area that is still free, so that each
# stage's box lands on rows, and boxes placed later avoid earlier ones.
set cell 2.0
array set free {}
foreach row [$block getRows] {
  set b [$row getBBox]
  set x0 [microns [$b xMin]]
  set x1 [microns [$b xMax]]
  set y0 [microns [$b yMin]]
  set y1 [microns [$b yMax]]
  for {set j [expr {int($y0 / $cell)}]} {$j * $cell < $y1} {incr j} {
    set dy [expr {min($y1, ($j + 1) * $cell) - max($y0, $j * $cell)}]
    for {set i [expr {int($x0 / $cell)}]} {$i * $cell < $x1} {incr i} {
      set dx [expr {min($x1, ($i + 1) * $cell) - max($x0, $i * $cell)}]
      set free($i,$j) [expr {[info exists free($i,$j)] ? $free($i,$j) + $dx * $dy : $dx * $dy}]
    }
  }
}

proc box_room {i0 j0 size} {
  global free
  set room 0.0
  for {set j $j0} {$j < $j0 + $size} {incr j} {
    for {set i $i0} {$i < $i0 + $size} {incr i} {
      if {[info exists free($i,$j)]} {
        set room [expr {$room + $free($i,$j)}]
      }
    }
  }
  return $room
}

# The nearest square box around the point with the row area asked for; its
# area is then taken from the map.
proc free_box {point area} {
  global free cell
  set size [expr {max(2, int(ceil(sqrt($area * 1.5) / $cell)))}]
  set ci [expr {int([lindex $point 0] / $cell) - $size / 2}]
  set cj [expr {int([lindex $point 1] / $cell) - $size / 2}]
  for {set reach 0} {$reach < 60} {incr reach} {
    for {set di -$reach} {$di <= $reach} {incr di} {
      for {set dj -$reach} {$dj <= $reach} {incr dj} {
        if {max(abs($di), abs($dj)) != $reach} {
          continue
        }
        set i0 [expr {$ci + $di}]
        set j0 [expr {$cj + $dj}]
        if {[box_room $i0 $j0 $size] >= $area} {
          for {set j $j0} {$j < $j0 + $size} {incr j} {
            for {set i $i0} {$i < $i0 + $size} {incr i} {
              if {[info exists free($i,$j)]} {
                set free($i,$j) 0.0
              }
            }
          }
          return [list [expr {$i0 * $cell}] [expr {$j0 * $cell}] [expr {($i0 + $size) * $cell}] [expr {($j0 + $size) * $cell}]]
        }
      }
    }
  }
  error "no room for a box of $area um2 near $point"
}

# SPINE STAGES
# Each stage of the broadcast, home and table spines is held in a box at a
# point along its path, since the fixed round trips leave no spare stage.
# A stage takes its flops, the clock gate that drives them, and the control
# flop whose output enables that gate.
set stage_of {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_(bcast|home_bus)\.(trunk[12])_(ctl_)?q\[} $name -> spine stage]} {
  } elseif {[regexp {^u_(bcast|home_bus)\.u_(trunk[12])_gate\.} $name -> spine stage]} {
  } elseif {[regexp {^u_(bcast|home_bus)\.g_tooth\[(\d)\]\.(tooth[345])_(ctl_)?q\[} $name -> spine tooth stage]} {
    set stage $stage.$tooth
  } elseif {[regexp {^u_(bcast|home_bus)\.g_tooth\[(\d)\]\.u_(tooth[345])_gate\.} $name -> spine tooth stage]} {
    set stage $stage.$tooth
  } elseif {[regexp {^u_(table)\.g_tooth\[(\d)\]\.g_tile\[(\d)\]\.(?:u_)?(index[12]|coef[456]|read[1-5])(?:_q\[|_q\$|_gate\.)} $name -> spine tooth tile stage]} {
    set stage [string map {read1 index2 read2 index2 read3 coef4 read4 coef5 read5 coef6} $stage]
    set stage $stage.[expr {2 * $tooth + $tile}]
  } else {
    continue
  }
  dict lappend stage_of $spine.$stage $inst
}

set density 0.5
proc stage_area {group} {
  global stage_of density
  set area 0.0
  foreach inst [dict get $stage_of $group] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  expr {$area / $density}
}

# The trunk starts at the source SRAMs' pins and its second stage lies
# halfway to the teeth's roots. Each tooth runs from its trunk end to the
# middle of its tiles' pins. A table lane runs between its SRAM's pins and
# its tile's table pins.
set points {}
foreach {tooth members} $teeth {
  lassign [box [dict get $tiles [lindex $members 0]]] x0 y0 x1 y1
  lassign [box [dict get $tiles [lindex $members 1]]] u0 v0 u1 v1
  if {$tooth == 2} {
    lassign [box [dict get $tiles 6]] u0 v0 u1 v1
  }
  set band_y [expr {($y1 + $v0) / 2}]
  set root_x [expr {$tooth == 2 ? $x0 + 8 : $x1 - 8}]
  dict set roots $tooth [list $root_x $band_y]
}
set root_center [list \
  [expr {([lindex [dict get $roots 0] 0] + [lindex [dict get $roots 1] 0] + [lindex [dict get $roots 2] 0]) / 3}] \
  [expr {([lindex [dict get $roots 0] 1] + [lindex [dict get $roots 1] 1] + [lindex [dict get $roots 2] 1]) / 3}]]

foreach {spine sources tile_pins} {bcast {import0 import1} bc_* home_bus home hl_*} {
  set sx 0.0
  set sy 0.0
  foreach source $sources {
    lassign [pin_point [dict get $rams $source] *_in* 8] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set trunk1 [list [expr {$sx / [llength $sources]}] [expr {$sy / [llength $sources]}]]
  dict set points $spine.trunk1 $trunk1
  dict set points $spine.trunk2 [midpoint $trunk1 $root_center]
  foreach {tooth members} $teeth {
    set ends {}
    foreach tile $members {
      lappend ends [pin_point [dict get $tiles $tile] $tile_pins 0]
    }
    set end [list \
      [tcl::mathop::/ [tcl::mathop::+ {*}[lmap p $ends {lindex $p 0}]] [llength $ends]] \
      [lindex [dict get $roots $tooth] 1]]
    dict set points $spine.tooth3.$tooth [dict get $roots $tooth]
    dict set points $spine.tooth4.$tooth [midpoint [dict get $roots $tooth] $end]
    dict set points $spine.tooth5.$tooth $end
  }
}

dict for {tile inst} $tiles {
  set ram [dict get $rams table$tile]
  set near_ram [pin_point $ram *_in* 6]
  set near_tile [pin_point $inst tbl_* 6]
  dict set points table.index2.$tile $near_ram
  dict set points table.coef4.$tile $near_ram
  dict set points table.index1.$tile $near_tile
  dict set points table.coef6.$tile $near_tile
  dict set points table.coef5.$tile [midpoint $near_ram $near_tile]
}

set out [open $stage_dir/spine_boxes.txt w]
foreach group [lsort [dict keys $stage_of]] {
  if {![dict exists $points $group]} {
    error "no point for spine stage $group"
  }
  set area [stage_area $group]
  lassign [free_box [dict get $points $group] $area] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $group]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst [dict get $stage_of $group] {
    $region addInst $inst
  }
  puts $out [format "%-24s %5d cells  %7.1f %7.1f %7.1f %7.1f" $group [llength [dict get $stage_of $group]] $x0 $y0 $x1 $y1]
}
close $out

# AHB SLAVE
# The slave keeps to the left end of the gap between the left pairs, next
# to its pins.
lassign [box [dict get $tiles 1]] x0 y0 x1 y1
lassign [box [dict get $tiles 2]] u0 v0 u1 v1
set region [odb::dbRegion_create $block ahb_slave]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round(($y1 + 2) * $dbu)}] \
  [expr {round(($x0 + 40) * $dbu)}] [expr {round(($v0 - 2) * $dbu)}]
foreach inst [$block getInsts] {
  if {[string match u_host.u_ahb_slave.* [$inst getName]]} {
    $region addInst $inst
  }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN CHAINS
# Chains 0 to 15 run on core_clk: the scan input, a head flop near the scan
# pins, a slice of the top's flops in strips, two chains of the tile nearest
# the slice's end, a tail flop near the pins, and the scan output. The tail
# keeps the output port's functional path short. Chain 16 holds the fab_clk
# flops.
proc center {object} {
  set b [$object getBBox]
  list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The load leaves the tie that stands in for the chain in the RTL.
proc scan_join {net load} {
  set old [$load getNet]
  if {$old ne "NULL"} {
    $load disconnect
    if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }
  $load connect $net
}

# Heads and tails are the flops nearest the scan pins, and no tail is a
# synchronizer's first stage.
set pins [center [$block findBTerm "scan_in\[0\]"]]
set by_reach [lmap item [lsort -integer -index 0 [lmap flop [scan_flops core_clk] {
  list [distance [center $flop] $pins] $flop
}]] {lindex $item 1}]
set heads [lrange $by_reach 0 15]
set tails {}
set rest {}
foreach flop [lrange $by_reach 16 end] {
  if {[llength $tails] < 16 && ![string match *stage1* [$flop getName]]} {
    lappend tails $flop
  } else {
    lappend rest $flop
  }
}
set slices [scan_split [scan_order $rest 20] 16]
set fab_chain [lindex [scan_split [scan_order [scan_flops fab_clk] 20] 1 {*stage1*}] 0]

set free_pairs {}
dict for {tile inst} $tiles {
  lappend free_pairs [list $inst 0 1] [list $inst 2 3]
}

set out [open $stage_dir/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [concat [lindex $heads $chain] [lindex $slices $chain]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $flops {
    scan_join $net [$flop findITerm SI]
    set net [scan_output_net [$flop findITerm QN]]
  }
  set end [center [lindex $flops end]]
  set best [lindex [lsort -integer -index 0 [lmap pair $free_pairs {
    list [distance [center [lindex $pair 0]] $end] $pair
  }]] 0 1]
  set free_pairs [lsearch -all -inline -not -exact $free_pairs $best]
  lassign $best tile first second
  foreach tile_chain [list $first $second] {
    scan_join $net [$tile findITerm "scan_in\[$tile_chain\]"]
    set net [scan_output_net [$tile findITerm "scan_out\[$tile_chain\]"]]
  }
  set tail [lindex $tails $chain]
  scan_join $net [$tail findITerm SI]
  scan_drive_port "scan_out\[$chain\]" [scan_output_net [$tail findITerm QN]]
  puts $out [format "chain %2d  %4d top flops, tile chains %d and %d of %s" $chain \
    [expr {[llength $flops] + 1}] $first $second [$tile getName]]
}
scan_link $fab_chain "scan_in\[16\]" "scan_out\[16\]"
puts $out [format "chain 16  %4d top flops" [llength $fab_chain]]
close $out

# PORT BUFFERS
# Sign-off wants a buffer alone on the net of every switching port. The port
# buffering step leaves out some ports, and setup repair had rebuilt the logic
# at hld_valid, imp_empty and imp_last into gates. Ports without a buffer of
# their own get one here, and all port buffers are then kept as they are
# through every later repair.
buffer_ports

proc buffer_cell {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set port_buffers {}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {core_clk fab_clk}} {
    continue
  }
  set iterms [$net getITerms]
  if {![llength $iterms]} {
    continue
  }
  if {[llength $iterms] != 1 || ![buffer_cell [[lindex $iterms 0] getInst]]} {
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name port_buffer -net_name port_net
    } else {
      insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net
    }
    incr added
    set iterms [[$bterm getNet] getITerms]
  }
  foreach iterm $iterms {
    lappend port_buffers [$iterm getInst]
  }
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "port buffers: [llength $port_buffers] kept, $added added"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density 0.6

# SPINE REPEATERS
# Timing-driven placement buffers nets as it places and keeps the buffers.
# On the spine, whose stages keep 137 ps of setup slack or more, that put a
# repeater every 40 to 57 um of wire. Those buffers are taken out again
# here, behind each spine register's output (through the inverter of its
# QN) and behind the tooth write data to the table SRAMs, and repair_design
# below buffers the nets for slew and load alone.
proc downstream_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master] || [$inst isDoNotTouch]} {
        continue
      }
      if {[string match BUF* $master]} {
        lappend found $inst
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

set spine_registers {}
foreach inst [concat {*}[dict values $stage_of]] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend spine_registers $inst
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^u_table\.g_tooth\[\d\]\.host2_(data|index|req|write)_q} [string map {\\ {}} [$inst getName]]]} {
    lappend spine_registers $inst
  }
}
set spine_buffers {}
foreach inst $spine_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend spine_buffers {*}[lmap buffer [downstream_buffers [$iterm getNet]] {$buffer getName}]
    }
  }
}
set spine_buffers [lsort -unique $spine_buffers]
puts "spine repeaters from placement taken out: [llength $spine_buffers] behind [llength $spine_registers] registers"
remove_buffers [get_cells $spine_buffers]

estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# PLACEMENT IMPROVEMENT
improve_placement
check_placement -verbose
estimate_parasitics -placement

puts "scan chains: [top_chain_check] top flops"
report_stage

# IR DROP
# An estimate, fed at the bump points of the grid stage. The tile's views
# carry no power, so each tile counts at 70 mW, its placed estimate at TT
# with room for its clock tree. SRAMs count at the 5 mW (tables) and 4 mW
# (buffers) that the specification assumes. The platform gives M8 and M9
# no resistance, which stops the analysis, so they take the extraction
# rules' values. The session's libraries are SS, at 0.63 V.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "nbf_tile"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.070
  } elseif {$master eq "fakeram_256x128"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[string match u_table.* [$inst getName]] ? 0.005 : 0.004}]
  }
}
report_power > $stage_dir/power.rpt

set bumps [open [file dirname $::env(IN_DB)]/bumps.tsv]
gets $bumps
set sources [dict create VDD {} VSS {}]
while {[gets $bumps line] >= 0} {
  lassign [split $line \t] net layer x y
  dict lappend sources $net "$x, $y, 1.9"
}
close $bumps
foreach net {VDD VSS} volts {0.63 0.0} {
  set out [open $stage_dir/$net.vsrc w]
  foreach point [dict get $sources $net] {
    puts $out "$point, $volts"
  }
  close $out
  analyze_power_grid -net $net -vsrc $stage_dir/$net.vsrc -voltage_file $stage_dir/$net.voltage.csv
}

save_stage
