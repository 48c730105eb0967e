source flow/common/session.tcl
source scripts/scan_stitch.tcl
source scripts/scan_top.tcl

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
# at SS. They get a branch of their own from the pin at the notch corner:
# west along the middle of the trunk, down and up past SRAM column A to the
# teeth of the left column, and over tile 6 into tooth R1. Each node is a point
# in um and its parent. Every tile pin is four buffers from the pin, with
# 104 to 128 um of wire between two of them; a fifth buffer on each path
# cost more in its own delay than it saved in wire. The near end of tooth
# R1 is padded to four stages, and its tiles still see the clock before the
# others, since their wire is 165 um shorter.
source flow/common/clock_tree.tcl
set cells_before_tree [core_cell_count]
set clock_net [[$block findBTerm core_clk] getNet]
set branch_nodes {
  root     {308 206} pin
  west     {197 206} root
  l1_trunk {170 120} west
  l1_tooth { 85  92} l1_trunk
  l2_trunk {170 290} west
  l2_tooth { 85 317} l2_trunk
  r1_root  {330 100} root
  r1_pad   {360 100} r1_root
  r1_near  {389 100} r1_pad
  r1_mid   {450 100} r1_root
  r1_far   {554 100} r1_mid
}
set branch {}
foreach {name point parent} $branch_nodes {
  set input [expr {$parent eq "pin" ? $clock_net : [clock_output [dict get $branch $parent]]}]
  set location [lmap value $point {expr {round($value * $dbu)}}]
  dict set branch $name [clock_buffer clkbuf_tile_$name BUFx24_ASAP7_75t_SL $input $location]
}
set branch_leaves [lmap name {l1_tooth l2_tooth r1_near r1_far} {dict get $branch $name}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nbf_tile"} {
    continue
  }
  set pin [[$inst findITerm core_clk] getBBox]
  set point [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set leaf [lindex $branch_leaves [clock_nearest $point [lmap leaf $branch_leaves {clock_center $leaf}]]]
  clock_move_sinks [list $inst] core_clk [clock_output $leaf]
}
detailed_placement
# The branch's long wires go on M6 and M7, whose resistance is 12 ohm/um
# against 19 on M5.
dict for {name inst} $branch {
  set net [[clock_output $inst] getName]
  set_net_routing -layers M6-M7 [get_nets $net]
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets $net]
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
set tree_cells [expr {[core_cell_count] - $cells_before_tree}]

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the net two levels above an ungated leaf. A leaf buffer far off made the
# SRAM clock 80 ps late at FF. The earlier clock also widens the window for
# the port paths into the SRAMs, whose hold cells cost more setup at SS
# than they give hold at FF. A leaf is ungated when only buffers lie
# between it and core_clk.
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

proc ungated_leaf {net} {
  while {[$net getName] ne "core_clk"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 1
}

set feeds {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![register_cell $inst]} {
    continue
  }
  set leaf [$clock_pin getNet]
  set driver [driver_of $leaf]
  if {$driver eq "" || ![ungated_leaf $leaf]} {
    continue
  }
  set parent [input_net [$driver getInst]]
  if {[$parent getName] eq "core_clk"} {
    continue
  }
  set feed [input_net [[driver_of $parent] getInst]]
  if {[$feed getName] ne "core_clk" && ![dict exists $feeds $feed]} {
    dict set feeds $feed [center [driver_of $feed]]
  }
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set out [open $stage_dir/sram_clocks.txt w]
set index 0
foreach iterm $ram_clocks {
  set pin [center $iterm]
  lassign [lindex [lsort -integer -index 0 [lmap {net driver} $feeds {
    list [distance $driver $pin] $net
  }]] 0] reach feed
  set ram_box [[$iterm getInst] getBBox]
  set x [expr {[lindex $pin 0] - [$ram_box xMin] < [$ram_box xMax] - [lindex $pin 0] ?
    [$ram_box xMin] - 2 * $dbu : [$ram_box xMax] + $dbu}]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [lindex $pin 1]
  $buffer setPlacementStatus PLACED
  puts $out [format "%-52s %-28s %6.1f um" [[$iterm getInst] getName] [$feed getName] [expr {$reach / double($dbu)}]]
  incr index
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
repair_hold 5 -max_buffer_percent 40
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
