source flow/common/kit.tcl
source scripts/check_scan.tcl

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set results {}
set failures 0

# REPORTING
proc result {name pass figure} {
  set line [format "%s %-18s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $figure]
  puts $line
  lappend ::results $line
  if {!$pass} {
    incr ::failures
  }
}

# A check that cannot run fails.
proc check {name body} {
  if {[catch {apply [list {} $body]} outcome]} {
    result $name 0 "cannot run: [lindex [split $outcome \n] 0]"
  } elseif {[llength $outcome] != 2} {
    result $name 0 "cannot run: no verdict"
  } else {
    result $name {*}$outcome
  }
}

proc finish {} {
  set out [open $::out_dir/targets.txt w]
  puts $out [join $::results \n]
  close $out
  puts "[expr {[llength $::results] - $::failures}] passed, $::failures failed"
  exit [expr {$::failures > 0}]
}

# DESIGN
check read_design {
  set files [concat $::kit_tech_lef $::kit_cell_lefs $::env(MACRO_LEFS) $::env(DEF)]
  foreach file $files {
    if {![file isfile $file]} {
      error "$file is missing"
    }
  }
  foreach lef [lrange $files 0 end-1] {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::level} {
    error "$::env(DEF) holds no design $::level"
  }
  list 1 "[llength [$block getInsts]] instances in $::env(DEF)"
}
if {$failures} {
  finish
}

# UNITS AND PORTS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc box {object} {
  set b [$object getBBox]
  list [um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  $layer getRoutingLevel
}

proc is_supply {bterm} {
  expr {[$bterm getSigType] in {POWER GROUND}}
}

proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] \
        [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
  }
  if {![llength $shapes]} {
    error "[$bterm getName] has no pin shape"
  }
  return $shapes
}

# GEOMETRY
# The gap between two boxes is the larger of the x and y gaps.
proc separation {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0.0, $bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# FIGURES
proc names {objects {count 4}} {
  detail [lmap object $objects {$object getName}] $count
}

proc detail {items {count 4}} {
  if {![llength $items]} {
    return ""
  }
  set list [lrange $items 0 [expr {$count - 1}]]
  if {[llength $items] > $count} {
    lappend list ...
  }
  return ": [join $list ", "]"
}

proc counted {count word} {
  expr {$count == 1 ? "1 $word" : "$count ${word}s"}
}

# FLOW SETTINGS
proc flow_text {} {
  set text ""
  foreach file [lsort [glob -nocomplain flow/$::level/*.tcl]] {
    set in [open $file]
    append text [string map [list "\\\n" " "] [read $in]] \n
    close $in
  }
  if {$text eq ""} {
    error "no scripts in flow/$::level"
  }
  join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n
}

# CELLS AND MACROS
set std_cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend std_cells $inst
  }
}

# TARGETS BY LEVEL
# Utilization is the cell area over the row area. The tile starts at 68%.
# Under 60% its outline, and with it the top, is oversized, and over 78%
# little room is left for repair buffers and for routing under the dense M5
# straps. The top's own logic fills little of the area that the tiles and
# the trunk set, so its band only catches a netlist that lost its logic or
# a crowded one. A chain is given by its clock and the tile chains it
# passes.
set targets [dict create \
  nbf_tile [dict create utilization {0.60 0.78} signal_top M5 supply M5 \
    chains [lrepeat 4 {core_clk 0}]] \
  nbf_array [dict create utilization {0.05 0.70} signal_top M7 supply M9 \
    chains [concat [lrepeat 16 {core_clk 2}] {{fab_clk 0}}]]]
if {![dict exists $targets $level]} {
  result targets 0 "cannot run: no targets for $level"
  finish
}
set target [dict get $targets $level]

# UTILIZATION
# Fill is left out, so that a routed layout is held to the band too.
check utilization {
  set rows 0.0
  foreach row [$::block getRows] {
    lassign [box $row] x0 y0 x1 y1
    set rows [expr {$rows + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set cells 0.0
  foreach inst $::std_cells {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {$rows == 0} {
    error "no rows"
  }
  lassign [dict get $::target utilization] low high
  set share [expr {$cells / $rows}]
  list [expr {$share >= $low && $share <= $high}] \
    [format "%.3f (%.0f of %.0f um2 of rows), band %.2f to %.2f" $share $cells $rows $low $high]
}

# SIGNAL PINS
check signal_pin_layers {
  set top [layer_level [dict get $::target signal_top]]
  set wrong {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[is_supply $bterm]} {
      continue
    }
    incr count
    foreach shape [pin_shapes $bterm] {
      if {[layer_level [lindex $shape 0]] > $top} {
        lappend wrong $bterm
        break
      }
    }
  }
  list [expr {![llength $wrong]}] "$count pins at or below [dict get $::target signal_top][names $wrong]"
}

# SUPPLY PINS
check supply_pin_layers {
  set layer [dict get $::target supply]
  set found {}
  set wrong {}
  foreach bterm [$::block getBTerms] {
    if {![is_supply $bterm]} {
      continue
    }
    lappend found [$bterm getName]
    foreach shape [pin_shapes $bterm] {
      if {[lindex $shape 0] ne $layer} {
        lappend wrong $bterm
        break
      }
    }
  }
  set pass [expr {[llength $found] >= 2 && ![llength $wrong]}]
  list $pass "[join $found " "] on $layer[names $wrong]"
}

# GRID
check grid_layers {
  set supply_top [layer_level [dict get $::target supply]]
  set signal_top [layer_level [dict get $::target signal_top]]
  set used [dict create]
  set wrong {}
  foreach net [$::block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        dict set used [$layer getName] 1
        set top [expr {$supply ? $supply_top : $signal_top}]
        if {[$layer getRoutingLevel] > $top && [$net getName] ni $wrong} {
          lappend wrong [$net getName]
        }
      }
    }
  }
  if {![dict size $used]} {
    error "no grid"
  }
  list [expr {![llength $wrong]}] "grid on [lsort [dict keys $used]][detail $wrong]"
}

# ROUTING SETTING
# Routing layers are router settings, so they are read from the level's
# stage scripts. A level that routes must limit them.
check routing_setting {
  set text [flow_text]
  set top [layer_level [dict get $::target signal_top]]
  set settings [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text]
  set routes [regexp -all -line {^\s*(global_route|detailed_route|clock_tree_synthesis)\M} $text]
  if {![llength $settings]} {
    list [expr {!$routes}] [expr {$routes ? "a stage routes without set_routing_layers" : "none set, no stage routes yet"}]
  } else {
    set wrong {}
    foreach setting $settings {
      foreach {- from to} [regexp -all -inline {(M\d+)-(M\d+)} $setting] {
        if {[layer_level $from] < 1 || [layer_level $to] > $top} {
          lappend wrong $from-$to
        }
      }
    }
    list [expr {![llength $wrong]}] "[string trim [join $settings "; "]], limit [dict get $::target signal_top][detail $wrong]"
  }
}

# SCAN CHAINS
set chains {}
check scan_chains {
  set expected [llength [dict get $::target chains]]
  set inputs 0
  set outputs 0
  foreach bterm [$::block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr inputs
    } elseif {[string match {scan_out\[*\]} [$bterm getName]]} {
      incr outputs
    }
  }
  list [expr {$inputs == $expected && $outputs == $expected}] \
    "$inputs inputs, $outputs outputs, $expected wanted"
}

# CHAIN PATHS
check scan_paths {
  set traced {}
  set wrong {}
  for {set index 0} {$index < [llength [dict get $::target chains]]} {incr index} {
    if {[catch {chain_trace $index} chain]} {
      lappend wrong $chain
    } elseif {[dict get $chain end] ne "scan_out\[$index\]"} {
      lappend wrong "chain $index ends at [dict get $chain end]"
    } else {
      lappend traced $chain
    }
  }
  if {[llength $wrong]} {
    return [list 0 [join $wrong ", "]]
  }
  set ::chains $traced
  set lengths [lmap chain $::chains {llength [dict get $chain flops]}]
  list 1 "[llength $::chains] chains from scan_in\[k\] to scan_out\[k\],\
    [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# CLOCK DOMAINS
# A tile chain runs on the clock at the tile's core_clk pin.
check scan_domains {
  if {![llength $::chains]} {
    error "no chains traced"
  }
  set wrong {}
  set groups [dict create]
  set index 0
  foreach item [dict get $::target chains] chain $::chains {
    lassign $item clock macro_count
    set clocks [lmap flop [dict get $chain flops] {chain_clock [$flop findITerm CLK]}]
    foreach macro [dict get $chain macros] {
      lappend clocks [chain_clock [[lindex $macro 0] findITerm core_clk]]
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne [list $clock]} {
      lappend wrong "chain $index on [join $clocks /]"
    }
    if {[llength [dict get $chain macros]] != $macro_count} {
      lappend wrong "chain $index through [llength [dict get $chain macros]] tile chains"
    }
    dict incr groups "$clock $macro_count"
    incr index
  }
  set text [join [lmap {key count} $groups {format "%d on %s with %d tile chains" $count {*}$key}] ", "]
  list [expr {![llength $wrong]}] "$text[detail $wrong]"
}

# COVERAGE
check scan_coverage {
  if {![llength $::chains]} {
    error "no chains traced"
  }
  set passed [dict create]
  set twice {}
  foreach chain $::chains {
    foreach flop [dict get $chain flops] {
      if {[dict exists $passed [$flop getName]]} {
        lappend twice $flop
      }
      dict set passed [$flop getName] 1
    }
  }
  set missed {}
  foreach inst $::std_cells {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $passed [$inst getName]]} {
      lappend missed $inst
    }
  }
  set used [dict create]
  foreach chain $::chains {
    foreach macro [dict get $chain macros] {
      dict incr used "[[lindex $macro 0] getName] [lindex $macro 1]"
    }
  }
  set macro_chains 0
  set unused 0
  foreach inst $::macros {
    for {set index 0} {[$inst findITerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
      incr macro_chains
      if {![dict exists $used "[$inst getName] $index"]} {
        incr unused
      }
    }
  }
  set reused [llength [lsearch -all -inline -not [dict values $used] 1]]
  set pass [expr {![llength $twice] && ![llength $missed] && !$unused && !$reused}]
  list $pass [format "scan flops %d (%d twice, %d missed%s), tile chains %d (%d unused, %d twice)" \
    [dict size $passed] [llength $twice] [llength $missed] [names [concat $twice $missed]] $macro_chains $unused $reused]
}

# CHAIN TAILS
check scan_tails {
  if {![llength $::chains]} {
    error "no chains traced"
  }
  set firsts 0
  foreach inst $::std_cells {
    if {[$inst findITerm SI] ne "NULL" && [chain_is_sync_first $inst]} {
      incr firsts
    }
  }
  set wrong {}
  foreach chain $::chains {
    if {[lindex [dict get $chain steps] end] eq "flop" && [chain_is_sync_first [lindex [dict get $chain flops] end]]} {
      lappend wrong [lindex [dict get $chain flops] end]
    }
  }
  list [expr {![llength $wrong]}] "$firsts synchronizer first stages, [llength $wrong] end a chain[names $wrong]"
}

# TILE OUTLINE AND PINS
if {$level eq "nbf_tile"} {
  # ASPECT
  check aspect {
    set width [um [$::die dx]]
    set height [um [$::die dy]]
    set ratio [expr {$width / $height}]
    list [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "%.3f x %.3f um, %.2f:1, band 1.8 to 2.2" $width $height $ratio]
  }

  # NORTH PINS
  # They use the layer that the floorplan gives vertical pins.
  check north_pins {
    if {![regexp {place_pins\s[^\n]*-ver_layers\s+\{?(M\d+)} [flow_text] -> layer]} {
      error "no pin layer in flow/$::level"
    }
    set north [um [$::die yMax]]
    set count 0
    set wrong {}
    foreach bterm [$::block getBTerms] {
      if {[is_supply $bterm]} {
        continue
      }
      incr count
      foreach shape [pin_shapes $bterm] {
        lassign $shape name x0 y0 x1 y1
        if {$name ne $layer || abs($y1 - $north) > 1e-3} {
          lappend wrong $bterm
          break
        }
      }
    }
    list [expr {![llength $wrong] && [layer_level $layer] <= [layer_level M5]}] \
      "$count pins, [expr {$count - [llength $wrong]}] on the north edge on $layer, [llength $wrong] elsewhere[names $wrong]"
  }
  finish
}

# TOP FLOORPLAN
set tiles [lmap inst $macros {expr {[[$inst getMaster] getName] eq "nbf_tile" ? $inst : [continue]}}]
set rams [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]

# NOTCH
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {list [um [lindex $point 0]] [um [lindex $point 1]]}]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x0 die_y0 die_x1 die_y1
set notch {}
foreach point $outline {
  lassign $point x y
  if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
    foreach corner [list [list $die_x0 $die_y0] [list $die_x0 $die_y1] [list $die_x1 $die_y0] [list $die_x1 $die_y1]] {
      if {$corner ni $outline} {
        lassign $corner cx cy
        set notch [list [expr {min($x, $cx)}] [expr {min($y, $cy)}] [expr {max($x, $cx)}] [expr {max($y, $cy)}]]
        set notch_corner $point
      }
    }
  }
}

# MACROS AND NOTCH
check counts {
  list [expr {[llength $::tiles] == 8 && [llength $::rams] == 12 && [llength $::notch] == 4}] \
    "[llength $::tiles] tiles, [llength $::rams] SRAMs, [expr {[llength $::notch] ? "a notch" : "no notch"}]"
}

# TRUNK
# Tiles right of the trunk lie under the notch, and the trunk runs from the
# left column to the notch's vertical edge.
set right_tiles {}
set left_tiles {}
foreach tile $tiles {
  if {[llength $notch] && [lindex [box $tile] 0] >= [lindex $notch 0] - 0.5} {
    lappend right_tiles $tile
  } else {
    lappend left_tiles $tile
  }
}
set trunk {}
if {[llength $notch] && [llength $left_tiles]} {
  set trunk [list [tcl::mathfunc::max {*}[lmap tile $left_tiles {lindex [box $tile] 2}]] [lindex $notch 0]]
}

# ORIENTATION
check tile_orientation {
  set wrong [lmap tile $::tiles {expr {[$tile getOrient] in {R0 MX MY R180} ? [continue] : $tile}}]
  set found [lsort -unique [lmap tile $::tiles {$tile getOrient}]]
  list [expr {![llength $wrong]}] "[join $found " "][names $wrong]"
}

# TEETH
# Tiles stacked in a column pair up from the bottom, and each pair faces a
# tooth. The lower tile is R0 (MY in the left column) and the upper one MX
# (R180).
set pairs {}
set columns {}
foreach item [lsort -real -index 0 [lmap tile $tiles {list [lindex [box $tile] 0] $tile}]] {
  set tile [lindex $item 1]
  set placed 0
  for {set index 0} {$index < [llength $columns]} {incr index} {
    set member [lindex $columns $index 0]
    lassign [box $member] mx0 - mx1
    lassign [box $tile] tx0 - tx1
    if {$tx0 < $mx1 && $mx0 < $tx1} {
      lset columns $index [concat [lindex $columns $index] $tile]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend columns [list $tile]
  }
}
foreach column $columns {
  set column [lmap item [lsort -real -index 0 [lmap tile $column {list [lindex [box $tile] 1] $tile}]] {lindex $item 1}]
  foreach {lower upper} $column {
    lappend pairs [list $lower $upper]
  }
}

check tooth_sides {
  set wrong {}
  foreach pair $::pairs {
    lassign $pair lower upper
    if {$upper eq ""} {
      lappend wrong "[$lower getName] has no partner"
      continue
    }
    set left [expr {$lower in $::left_tiles}]
    set want [expr {$left ? {MY R180} : {R0 MX}}]
    if {[$lower getOrient] ne [lindex $want 0]} {
      lappend wrong "[$lower getName] below is [$lower getOrient]"
    }
    if {[$upper getOrient] ne [lindex $want 1]} {
      lappend wrong "[$upper getName] above is [$upper getOrient]"
    }
  }
  list [expr {![llength $wrong]}] "[llength $::pairs] pairs, [llength $::left_tiles] tiles left of the trunk[detail $wrong]"
}

# CHANNELS
# Between neighbours side by side with no macro between, and between pairs
# stacked back to back unless the AHB slave sits in the gap.
check channels {
  set ahb [lmap inst $::std_cells {expr {[string match u_host.u_ahb_slave.* [$inst getName]] ? [box $inst] : [continue]}}]
  set widest 0.0
  set count 0
  set wrong {}
  foreach a $::tiles {
    foreach b $::tiles {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      lassign [box $a] ax0 ay0 ax1 ay1
      lassign [box $b] bx0 by0 bx1 by1
      if {$ay0 < $by1 && $by0 < $ay1} {
        set gap [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } elseif {$ax0 < $bx1 && $bx0 < $ax1} {
        if {[lsearch -exact $::pairs [list $a $b]] >= 0 || [lsearch -exact $::pairs [list $b $a]] >= 0} {
          continue
        }
        set gap [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        set holds_ahb 0
        foreach cell $ahb {
          if {[overlaps $cell $gap]} {
            set holds_ahb 1
            break
          }
        }
        if {$holds_ahb} {
          continue
        }
      } else {
        continue
      }
      set blocked 0
      foreach inst $::macros {
        if {$inst ne $a && $inst ne $b && [overlaps [box $inst] $gap]} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set width [separation [box $a] [box $b]]
      incr count
      set widest [expr {max($widest, $width)}]
      if {$width > 12.0} {
        lappend wrong [format "%s to %s %.2f" [$a getName] [$b getName] $width]
      }
    }
  }
  list [expr {![llength $wrong]}] [format "%d plain channels, widest %.2f um, limit 12%s" $count $widest [detail $wrong]]
}

# KEEP-OUTS
# Rows stop short of every macro, or it has a halo, and no cell comes
# nearer than the kit's 2 um row halo.
check keepouts {
  set rows [lmap row [$::block getRows] {box $row}]
  set cells [lmap inst $::std_cells {box $inst}]
  set smallest 1e9
  set nearest ""
  foreach inst $::macros {
    set macro [box $inst]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set room [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    } else {
      set room 1e9
      foreach row $rows {
        set room [expr {min($room, [separation $macro $row])}]
      }
    }
    foreach cell $cells {
      set room [expr {min($room, [separation $macro $cell])}]
    }
    if {$room < $smallest} {
      set smallest $room
      set nearest [$inst getName]
    }
  }
  list [expr {$smallest >= 2.0 - 1e-6}] [format "smallest %.2f um at %s, at least 2" $smallest $nearest]
}

# SRAM COLUMNS
check sram_columns {
  if {![llength $::trunk]} {
    error "no trunk"
  }
  lassign $::trunk trunk_x0 trunk_x1
  set outside {}
  set columns [dict create]
  foreach ram $::rams {
    lassign [box $ram] x0 - x1
    if {$x0 < $trunk_x0 || $x1 > $trunk_x1} {
      lappend outside $ram
    }
    dict incr columns [format %.2f $x0]
  }
  set sizes [lsort -unique [dict values $columns]]
  list [expr {![llength $outside] && [dict size $columns] == 4 && $sizes eq "3"}] \
    [format "%d columns of %s in the trunk x %.2f to %.2f, %d outside%s" \
      [dict size $columns] [join $sizes /] $trunk_x0 $trunk_x1 [llength $outside] [names $outside]]
}

# PIN EDGES
proc on_vertical {x y0 y1 shape} {
  lassign $shape - sx0 sy0 sx1 sy1
  expr {$sx0 <= $x + 1e-3 && $sx1 >= $x - 1e-3 && $sy0 >= $y0 && $sy1 <= $y1}
}

proc on_horizontal {y x0 x1 shape} {
  lassign $shape - sx0 sy0 sx1 sy1
  expr {$sy0 <= $y + 1e-3 && $sy1 >= $y - 1e-3 && $sx0 >= $x0 && $sx1 <= $x1}
}

proc edge_check {patterns test} {
  set count 0
  set wrong {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    incr count
    foreach shape [pin_shapes $bterm] {
      if {![{*}$test $shape]} {
        lappend wrong $bterm
        break
      }
    }
  }
  if {!$count} {
    error "no pins match $patterns"
  }
  list [expr {![llength $wrong]}] "[counted $count pin], [llength $wrong] elsewhere[names $wrong]"
}

proc notch_edges {} {
  if {![llength $::notch]} {
    error "no notch in the die outline"
  }
  concat $::notch $::notch_corner
}

check pins_imp {
  lassign [notch_edges] x0 y0 x1 y1 corner_x corner_y
  edge_check imp_* [list on_vertical $corner_x $y0 $y1]
}

check pins_frc {
  lassign [notch_edges] x0 y0 x1 y1 corner_x corner_y
  edge_check frc_* [list on_horizontal $corner_y $x0 $x1]
}

check pins_bottom {
  edge_check {hld_* scan_*} [list on_horizontal $::die_y0 $::die_x0 $::die_x1]
}

check pins_left {
  edge_check {ahb_* fab_clk} [list on_vertical $::die_x0 $::die_y0 $::die_y1]
}

# The clock enters on the notch's vertical edge within 2 um of its inner
# corner.
check pins_core_clk {
  lassign [notch_edges] x0 y0 x1 y1 corner_x corner_y
  edge_check core_clk [list on_vertical $corner_x $y0 [expr {$y0 + 2.0}]]
}

check notch_empty {
  lassign [notch_edges] x0 y0 x1 y1
  set inside [lmap inst [$::block getInsts] {expr {[overlaps [box $inst] $::notch] ? $inst : [continue]}}]
  set rows [lmap row [$::block getRows] {expr {[overlaps [box $row] $::notch] ? $row : [continue]}}]
  list [expr {![llength $inside] && ![llength $rows]}] \
    [format "notch x %.2f to %.2f, y %.2f to %.2f, %s, %s%s" $x0 $x1 $y0 $y1 \
      [counted [llength $inside] instance] [counted [llength $rows] row] [names $inside]]
}

# TILE VIEW
# The tile's own view must leave M6 and up to the top's wires.
check tile_view_layers {
  set master [[ord::get_db] findMaster nbf_tile]
  if {$master eq "NULL"} {
    error "no view of nbf_tile"
  }
  set used [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        dict set used [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach shape [$master getObstructions] {
    dict set used [[$shape getTechLayer] getName] 1
  }
  set wrong [lmap name [dict keys $used] {expr {[layer_level $name] > [layer_level M5] ? $name : [continue]}}]
  set routing [lmap name [dict keys $used] {expr {[layer_level $name] > 0 ? $name : [continue]}}]
  list [expr {![llength $wrong]}] "pins and blockages on [lsort $routing]"
}

finish
