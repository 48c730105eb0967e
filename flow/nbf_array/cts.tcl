source flow/common/session.tcl
source scripts/scan_stitch.tcl
source scripts/scan_top.tcl

# HOLD CELLS
# The top repairs hold without HB1, the kit's weakest hold cell. Stacks of
# it made 3,145 of the top's 4,342 hold cells, on the inputs and the SRAM
# pins, where HB2 to HB4 give the same delay in fewer cells.
set ::kit_hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Setup and hold are repaired at SS and FF together, so both corners are
# loaded in this session.
read_db $::env(IN_DB)
define_corners SS FF
foreach corner {SS FF} {
  foreach file [concat [kit_liberty $corner] $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $file
  }
}
read_sdc $sdc_file
set_wire_values
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc register_cell {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc core_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, which reaches
# them about 150 ps before the registers. Their clock pins are therefore
# taken off core_clk here and joined to the register tree after it is built.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    error "SRAM [$inst getName] is not clocked by core_clk"
  }
  $iterm disconnect
  lappend ram_clocks $iterm
}

# TILE CLOCK BRANCH
# The eight tiles are the main sinks, and their own trees take about 185 ps
# at SS. They get a branch of their own from the pin at the notch corner.
# The tiles pair up by their clock pins, which face each other across a
# channel, and each pair's midpoint is reached in four buffers: one at the
# pin and one at each third of an L-shaped route that leaves the pin along
# its row, turns along a column and ends along the pair's channel. The
# tiles left of the pin take the column of the SRAMs beside them, those to
# its right the pin's own. Buffers of two routes that fall within 60 um of
# each other are shared, and one that falls on a block slides along its
# route to the nearest free place. Between two buffers lie 104 to 128 um
# of wire; a fifth buffer on each path cost more in its own delay than it
# saved in wire.
source flow/common/clock_tree.tcl
set cells_before_tree [core_cell_count]
set clock_net [[$block findBTerm core_clk] getNet]
set pin_point [clock_center [lindex [[$block findBTerm core_clk] getBPins] 0]]

set tiles {}
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend blocks [$inst getBBox]
  if {[[$inst getMaster] getName] eq "nbf_tile"} {
    lappend tiles $inst
  }
}

proc tile_pin {tile} {
  clock_center [$tile findITerm core_clk]
}

proc on_block {point} {
  lassign $point x y
  set margin [ord::microns_to_dbu 1.0]
  foreach box $::blocks {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# Point at a distance along a route of corner points.
proc point_along {route distance} {
  set here [lindex $route 0]
  foreach next [lrange $route 1 end] {
    set step [distance $here $next]
    if {$distance <= $step} {
      if {$step == 0} {
        return $here
      }
      set share [expr {double($distance) / $step}]
      return [list [expr {round([lindex $here 0] + $share * ([lindex $next 0] - [lindex $here 0]))}] \
        [expr {round([lindex $here 1] + $share * ([lindex $next 1] - [lindex $here 1]))}]]
    }
    set distance [expr {$distance - $step}]
    set here $next
  }
  return $here
}

proc route_length {route} {
  set length 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    incr length [distance $a $b]
  }
  return $length
}

proc free_point_along {route distance} {
  set length [route_length $route]
  set step [ord::microns_to_dbu 1.0]
  for {set offset 0} {$offset <= $length} {incr offset $step} {
    foreach candidate [list [expr {$distance - $offset}] [expr {$distance + $offset}]] {
      if {$candidate >= 0 && $candidate <= $length && ![on_block [point_along $route $candidate]]} {
        return [point_along $route $candidate]
      }
    }
  }
  error "no free place on the tile clock route"
}

# Tile pairs, each tile with the nearest other one.
set pairs {}
set left $tiles
while {[llength $left] > 1} {
  set tile [lindex $left 0]
  set left [lrange $left 1 end]
  set partner [lindex $left [clock_nearest [tile_pin $tile] [lmap other $left {tile_pin $other}]]]
  set left [lsearch -all -inline -not -exact $left $partner]
  lappend pairs [list $tile $partner]
}
if {[llength $left]} {
  lappend pairs $left
}

# Column of the left tiles: the middle of the SRAMs nearest their inner edge.
set left_edge ""
foreach pair $pairs {
  foreach tile $pair {
    if {[lindex [tile_pin $tile] 0] < [lindex $pin_point 0]} {
      set edge [[$tile getBBox] xMax]
      set left_edge [expr {$left_edge eq "" ? $edge : max($left_edge, $edge)}]
    }
  }
}
set left_column ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || $left_edge eq "" || [[$inst getBBox] xMin] < $left_edge} {
    continue
  }
  if {$left_column eq "" || [[$inst getBBox] xMin] < [lindex $left_column 0]} {
    set left_column [list [[$inst getBBox] xMin] [lindex [clock_center $inst] 0]]
  }
}

# Column of the right tiles: the pin's, kept 3 um off their edge so that
# its buffers stand in the channel beside them.
set right_edge ""
foreach tile $tiles {
  if {[lindex [tile_pin $tile] 0] >= [lindex $pin_point 0]} {
    set edge [[$tile getBBox] xMin]
    set right_edge [expr {$right_edge eq "" ? $edge : min($right_edge, $edge)}]
  }
}
set right_column [expr {min([lindex $pin_point 0], $right_edge - round(3 * $dbu))}]

set root [clock_buffer clkbuf_tile_root BUFx24_ASAP7_75t_SL $clock_net $pin_point]
set branch [dict create root $root]
set nodes {}
set out [open $stage_dir/tile_branch.txt w]
set pair_index 0
foreach pair $pairs {
  set ends [lmap tile $pair {tile_pin $tile}]
  set end [list [expr {[tcl::mathop::+ {*}[lmap p $ends {lindex $p 0}]] / [llength $ends]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $ends {lindex $p 1}]] / [llength $ends]}]]
  set column [expr {[lindex $end 0] < [lindex $pin_point 0] ? [lindex $left_column 1] : $right_column}]
  set route [list $pin_point [list $column [lindex $pin_point 1]] [list $column [lindex $end 1]] $end]
  set length [route_length $route]
  set parent $root
  foreach stage {1 2 3} {
    set point [expr {$stage == 3 ? $end : [free_point_along $route [expr {$stage * $length / 3}]]}]
    set shared ""
    foreach node $nodes {
      lassign $node node_stage node_point node_inst
      if {$node_stage == $stage && [distance $node_point $point] < [ord::microns_to_dbu 60.0]} {
        set shared $node_inst
      }
    }
    if {$shared eq ""} {
      set name clkbuf_tile_${stage}_[llength $nodes]
      set shared [clock_buffer $name BUFx24_ASAP7_75t_SL [clock_output $parent] $point]
      lappend nodes [list $stage $point $shared]
      dict set branch $name $shared
      puts $out [format "%-22s %-22s %8.1f %8.1f" $name [$parent getName] [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    }
    set parent $shared
  }
  clock_move_sinks $pair core_clk [clock_output $parent]
  puts $out "  tiles [join [lmap tile $pair {$tile getName}]] from [$parent getName], route [expr {$length / double($dbu)}] um"
  incr pair_index
}
close $out
detailed_placement
# The branch's long wires go on M6 and M7, whose resistance is 12 ohm/um
# against 19 on M5.
dict for {name inst} $branch {
  set_net_routing -layers M6-M7 [get_nets [[clock_output $inst] getName]]
}

dict for {name inst} $branch {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[clock_output $inst] getName]]
}

# REGISTER TREES
# Clock gates go to the centroid of their registers first. The builder then
# balances the top's registers to the tiles' registers, whose delay behind
# the fixed branch it takes from the tiles' views. The register trees have
# time to spare, since the tiles set the latency, and the builder pads them
# in the trunk, which toggles every cycle. Small LVT buffers pad with a
# quarter less power than SLVT ones (4.0 against 5.3 mW of ungated buffers
# at TT for x8 to x24 in SLVT), and SLVT is kept for x12 and x16f, which
# drive the long nets.
set gates [clock_gates]
set gate_offset [clock_gates_to_centroids $gates]
detailed_placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 25 -max_skew 25 -apply_ndr half
set branch_input [[[dict get $branch root] findITerm A] getNet]
puts "tile branch fed from [$branch_input getName]"

# ROOT BUFFER
# The builder's root and the tile branch's root stood side by side on one
# row at the notch's inner corner, where the bumps on the notch are
# missing, and drew the top's worst VSS drop (2.27% of VDD in 1.2), 4 mV of
# it along their shared rail. The builder's root moves four rows down and
# 3 um left, onto rails of its own; moved 20 um, it made every tile pin
# 14 ps later.
foreach sink [clock_sinks $clock_net] {
  if {![string match clkbuf_tile_* [$sink getName]]} {
    clock_move $sink [list [expr {[lindex $pin_point 0] - round(3 * $dbu)}] [expr {[lindex $pin_point 1] - round(1.08 * $dbu)}]]
  }
}
set tree_cells [expr {[core_cell_count] - $cells_before_tree}]

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own. The SRAM holds its inputs 50 ps
# after its clock at every corner, against a few ps for a register, so its
# clock is tapped from the ungated trunk where it comes 55 ps at SS before
# the clock of the registers that drive its inputs. Tapped two levels above
# a register leaf, it came 13 ps after them at FF (median), and 1,542 hold
# cells padded the SRAMs' inputs in 1.1; 35 ps ahead still left 1,060.
# An aim of 65 ps brought 1,600 more repeaters onto the spine. The earlier
# clock also gives the SRAMs' outputs, 218 ps after the clock, that much
# more of the cycle.
proc arrival_ps {iterm} {
  set pin [get_pins -quiet "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "no timing pin for [[$iterm getInst] getName]"
  }
  get_property $pin arrival_max_rise
}

# Registers in the fan-in of an SRAM's inputs, through any logic.
proc input_registers {ram} {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$ram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[register_cell $inst]} {
      lappend found $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $found
}

# Ungated trunk nets, with their driver's place and the arrival at its
# output. The tile branch and the leaves at registers are left out, since
# a far load on a leaf slowed the SRAM and every register on it. A feed's
# arrival at the SRAM is first estimated from its reach, within 240 um, by
# a fit to 120 timed feeds: 42 ps and 0.68 ps/um on one buffer, 51 ps and
# 0.32 ps/um on two.
set ::clock_tree_built 1
estimate_parasitics -placement
set trunk {}
set nets [list $clock_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || [string match clkbuf_tile_* [$inst getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {[$out getNet] eq "NULL"} {
      continue
    }
    lappend nets [$out getNet]
    set feeds_registers 0
    foreach load [[$out getNet] getITerms] {
      if {[$load isInputSignal] && [register_cell [$load getInst]]} {
        set feeds_registers 1
      }
    }
    if {!$feeds_registers} {
      dict set trunk [$out getNet] [list [center $inst] [arrival_ps $out]]
    }
  }
}

# The buffer stands at the feed's driver, so that its wire to the SRAM is
# its own load. Beside the SRAM, that wire loaded the trunk net and made
# the registers on it up to 13 ps later. A BUFx12 drives it, since a BUFx8
# on 60 um gave the SRAM clock 57 ps of slew at TT. A feed over 60 um
# ends in a second BUFx12 beside the SRAM, so that the long wire drives a
# buffer's input rather than the SRAM's 25 fF clock pin: on one BUFx12,
# 92 um of feed took 120 ps from the trunk net to the SRAM, and the SRAMs
# by the clock pin, whose near trunk nets come 300 ps or later, landed up
# to 41 ps after their aim. Since the SRAM's pin then sees only the short
# wire from that buffer, such a feed may reach 240 um, where the earlier
# trunk nets lie for the SRAMs at the top of the trunk and for the import
# SRAMs by the clock pin. The two buffers of
# such a feed are SLVT, as the tree's buffers on its long nets are.
proc sram_buffer_on_feed {buffer near feed reach ram_pin} {
  lassign [dict get $::trunk $feed] point
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  $ram_pin disconnect
  if {$reach > $::repeat_reach * $::dbu} {
    $buffer swapMaster $::long_feed_master
    [$near findITerm A] connect [[$buffer findITerm Y] getNet]
    $ram_pin connect [[$near findITerm Y] getNet]
  } else {
    $buffer swapMaster $::buffer_master
    [$near findITerm A] disconnect
    $ram_pin connect [[$buffer findITerm Y] getNet]
  }
}

# A late SRAM clock needs hold cells on the SRAM's inputs, and an early
# one takes setup slack that the drivers beside the SRAM have to spare, so
# a miss after the window counts twice.
proc sram_clock_miss {clock aim} {
  if {$clock > $aim + 5.0} {
    return [expr {2.0 * ($clock - $aim - 5.0)}]
  } elseif {$clock < $aim - 10.0} {
    return [expr {$aim - 10.0 - $clock}]
  }
  return 0.0
}

set sram_lead 55.0
set buffer_delay 42.0
set wire_delay 0.68
set long_feed_delay 51.0
set long_wire_delay 0.32
set longest_feed 240
set repeat_reach 60
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set long_feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set out [open $stage_dir/sram_clocks.txt w]
puts $out [format "%-52s %-28s %7s %7s %7s %7s %7s" SRAM feed "um" "drivers" "aim" "clock" "near"]
set sram_rows {}
set index 0
foreach iterm $ram_clocks {
  set ram [$iterm getInst]
  set registers [input_registers $ram]
  if {![llength $registers]} {
    error "no register drives SRAM [$ram getName]"
  }
  set times [lmap register $registers {arrival_ps [$register findITerm CLK]}]
  set drivers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set aim [expr {$drivers - $sram_lead}]
  set pin [center $iterm]
  set candidates {}
  dict for {net place} $trunk {
    lassign $place point time
    set reach [distance $point $pin]
    if {$reach <= $longest_feed * $dbu} {
      if {$reach > $repeat_reach * $dbu} {
        set expected [expr {$time + $long_feed_delay + $long_wire_delay * $reach / $dbu}]
      } else {
        set expected [expr {$time + $buffer_delay + $wire_delay * $reach / $dbu}]
      }
      lappend candidates [list [sram_clock_miss $expected $aim] $reach $net]
    }
  }
  if {![llength $candidates]} {
    error "no trunk net within $longest_feed um of SRAM [$ram getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  # The buffer beside the SRAM stands 3 um left of its clock pin, on the
  # edge that holds its pins; legalizing places it after the repair.
  set near [odb::dbInst_create $block $long_feed_master clkbuf_sram_${index}_near]
  set near_net [odb::dbNet_create $block clknet_sram_${index}_near]
  $near_net setSigType CLOCK
  [$near findITerm Y] connect $near_net
  $near setLocation [expr {[lindex $pin 0] - round(3 * $dbu)}] [lindex $pin 1]
  $near setPlacementStatus PLACED

  # The twenty feeds nearest the aim by estimate are timed with the buffer
  # on them. The shortest that lands within 10 ps before the aim and 5 ps
  # after it stays, or else the one nearest the window, and one more than
  # 30 ps off stops the stage.
  set tried {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 19] {
    lassign $candidate estimate reach feed
    sram_buffer_on_feed $buffer $near $feed $reach $iterm
    estimate_parasitics -placement
    set clock [arrival_ps $iterm]
    set miss [sram_clock_miss $clock $aim]
    lappend tried [list $miss $reach $feed $clock]
    [$buffer findITerm A] disconnect
  }
  lassign [lindex [lsort -real -index 0 [lsort -integer -index 1 $tried]] 0] miss reach feed clock
  sram_buffer_on_feed $buffer $near $feed $reach $iterm
  estimate_parasitics -placement
  set clock [arrival_ps $iterm]
  if {abs($clock - $aim) > 30.0} {
    error "SRAM [$ram getName]: clock at [format %.1f $clock] ps against an aim of [format %.1f $aim] ps"
  }
  if {[[$near findITerm A] getNet] eq "NULL"} {
    odb::dbInst_destroy $near
    odb::dbNet_destroy $near_net
    set repeated no
  } else {
    set repeated yes
  }
  lappend sram_rows [list $iterm [$ram getName] [$feed getName] [expr {$reach / double($dbu)}] $drivers $aim $repeated]
  incr index
}
estimate_parasitics -placement
foreach row $sram_rows {
  lassign $row iterm name feed reach drivers aim repeated
  puts $out [format "%-52s %-28s %7.1f %7.1f %7.1f %7.1f %7s" $name $feed $reach $drivers $aim [arrival_ps $iterm] $repeated]
}
close $out
global_connect

# SCAN ORDER BY CLOCK LEAF
# Each slice of the top's flops, and the fab_clk chain, is linked again so
# that a link from QN to SI runs between flops of one clock leaf where it
# can. In the order of the first placement most links crossed between
# branches, and the later capture clock needed hold cells.
foreach slice [top_chain_slices] {
  lassign $slice head flops tile_pin
  scan_relink_stretch [scan_order_by_leaf $flops 20] [[$head findITerm QN] getNet] $tile_pin
}
# The fab_clk chain ends on the flop nearest the scan output's buffer, since
# no repair follows here and a far tail left 1.2 ns of slew at that buffer.
set fab_order [scan_order_by_leaf [scan_flops fab_clk] 20]
set out_net [[$block findBTerm "scan_out\[16\]"] getNet]
set out_pin [center [[driver_of $out_net] getInst]]
set tail [lindex [lsort -integer -index 0 [lmap flop $fab_order {
  if {[string match *stage1* [$flop getName]]} {
    continue
  }
  list [distance [center $flop] $out_pin] $flop
}]] 0 1]
set fab_order [concat [lsearch -all -inline -not -exact $fab_order $tail] $tail]
scan_relink [list $fab_order] {scan_in[16] scan_out[16]}

# The fab_clk flops sit by the AHB pins on the left edge and scan_out[16]
# leaves at the bottom, some 400 um away, and no slew repair follows here.
# The tail's wire gets a buffer every 150 um, or it reached 404 ps of slew
# against the 320 ps limit.
set out_buffer [[driver_of $out_net] getInst]
set tail_point [center $tail]
set tail_reach [distance $tail_point [center $out_buffer]]
set tail_buffers [expr {$tail_reach / [ord::microns_to_dbu 150.0]}]
for {set index 1} {$index <= $tail_buffers} {incr index} {
  set held [$out_buffer isDoNotTouch]
  $out_buffer setDoNotTouch 0
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [get_pins "[$out_buffer getName]/A"] \
    -buffer_name scan_tail_buffer -net_name scan_tail_net
  $out_buffer setDoNotTouch $held
  set added [[driver_of [input_net $out_buffer]] getInst]
  set share [expr {double($index) / ($tail_buffers + 1)}]
  set target [center $out_buffer]
  clock_move $added [list [expr {round([lindex $target 0] + $share * ([lindex $tail_point 0] - [lindex $target 0]))}] \
    [expr {round([lindex $target 1] + $share * ([lindex $tail_point 1] - [lindex $target 1]))}]]
  set out_buffer $added
}
puts [format "scan chain 16 tail: %.0f um to its output buffer, %d buffers" [expr {$tail_reach / double($dbu)}] $tail_buffers]
puts "scan chains by clock leaf: [top_chain_check] top flops"

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# The spine boxes are full once the hold cells come, and legalizing then
# fails on their clock gates. They served placement alone, so they go here.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
repair_timing -setup
set cells_before_hold [core_cell_count]
# The inputs' hold is left to the eco stage, on extracted wires, and so is
# any padding of the ends that meet the margin.
input_hold_view -200 {fab_clk {^(ahb_h.*|fab_rst_n|scan_in\[16\])$} core_clk .}
repair_hold 5 -max_buffer_percent 40 {*}[expr {[info exists hold_repair_on_estimates] ? $hold_repair_on_estimates : ""}]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set hold_cells [expr {[core_cell_count] - $cells_before_hold}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORT
# Port registers are those that a data port reaches, or that reach one,
# through logic alone. The scan controls are left out, since every flop is
# on their paths.
proc port_register_pins {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^scan_(en|mode)$} [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  while {[llength $forward]} {
    set forward [lassign $forward net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[register_cell $inst]} {
        dict set found [string map {\\ {}} [$inst getName]]/CLK 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend forward [$out getNet]
        }
      }
    }
  }
  set seen {}
  while {[llength $backward]} {
    set backward [lassign $backward net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[register_cell $inst]} {
        dict set found [string map {\\ {}} [$inst getName]]/CLK 1
        continue
      }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          lappend backward [$in getNet]
        }
      }
    }
  }
  dict keys $found
}

set out [open $stage_dir/clock_report.txt w]
puts $out [format "cells added by the tree  %d" $tree_cells]
puts $out [format "clock gates moved        %.1f um on average" $gate_offset]
puts $out [format "hold cells               %d" $hold_cells]
puts $out ""
set port_pins [port_register_pins]
foreach clock {core_clk fab_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set mean [::clock_arrival::mean $pins]
    set times [dict values $pins]
    set by_name {}
    dict for {sink time} $pins {
      dict set by_name [string map {\\ {}} [get_full_name $sink]] $time
    }
    set spread 0.0
    set worst ""
    foreach name $port_pins {
      if {[dict exists $by_name $name] && abs([dict get $by_name $name] - $mean) > $spread} {
        set spread [expr {abs([dict get $by_name $name] - $mean)}]
        set worst $name
      }
    }
    puts $out [format "%-8s %-3s registers %5d  mean %6.1f  min %6.1f  max %6.1f  port spread %5.1f  %s" \
      $clock $corner [dict size $pins] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread $worst]
  }
}
close $out
report_clock_skew > $stage_dir/clock_skew.rpt
foreach corner {SS FF} {
  report_clock_skew -corner $corner >> $stage_dir/clock_skew.rpt
  report_clock_latency -corner $corner >> $stage_dir/clock_skew.rpt
}
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $stage_dir/hold_paths.rpt
set out [open $stage_dir/slack.txt w]
foreach corner {SS FF} {
  puts $out [format "%s setup wns %7.1f tns %9.1f  hold wns %7.1f tns %9.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out

report_stage
save_stage
