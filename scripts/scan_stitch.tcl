# SCAN FLOPS OF ONE CLOCK PORT
# The clock is traced back through clock gates, buffers and inverters.
proc scan_clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

proc scan_flops {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [scan_clock_port [$inst findITerm CLK]] eq $clock_port} {
      lappend flops $inst
    }
  }
  return $flops
}

# ORDER BY PLACE
# Flops are taken in strips across the die from the top, each strip in the
# opposite direction to the one before, so that chains run short.
proc scan_order {flops strip} {
  set strip [ord::microns_to_dbu $strip]
  set top [[[ord::get_db_block] getDieArea] yMax]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ORDER BY CLOCK LEAF
# Once the clock tree is built, flops that share a leaf clock net are taken
# together, so that a chain link from QN to SI runs between flops of one
# leaf, whose clock arrivals differ by a few picoseconds. In the order of the
# first placement a link crossed from one clock gate's branch to another's
# in most steps, and the later capture clock then needed a hold buffer. The
# leaves are taken in strips by their centroids, and each leaf's flops in
# strips too.
proc scan_order_by_leaf {flops strip} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set strip_dbu [ord::microns_to_dbu $strip]
  set top [[[ord::get_db_block] getDieArea] yMax]
  set keyed {}
  dict for {net members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $members]}]
    set y [expr {$sy / [llength $members]}]
    set row [expr {($top - $y) / $strip_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $members]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[scan_order [lindex $item 2] $strip]
  }
  return $order
}

# Splits an order into chains whose lengths differ by one at most. A chain
# never ends on a flop whose name matches one of avoid, such as the first
# stage of a synchronizer: the last flop that matches none moves to the end.
# Two synchronizers can sit side by side, so one swap is not enough.
proc scan_split {order count {avoid {}}} {
  set chains {}
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $order $first $last]
    for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
      if {![scan_name_matches [[lindex $chain $position] getName] $avoid]} {
        break
      }
    }
    if {$position < 0} {
      error "scan_split: every flop of chain $index matches $avoid"
    }
    set tail [lindex $chain $position]
    set chain [lreplace $chain $position $position]
    lappend chain $tail
    lappend chains $chain
  }
  return $chains
}

proc scan_name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The net that a pin drives, made if the pin drives none.
proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Removes a buffer, inverter or tie cell that drives nothing, and then
# whatever fed it alone.
proc scan_remove_unread {inst} {
  if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL" && $net ni $inputs && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        scan_remove_unread $driver
      }
    }
  }
}

# The RTL ties the chain outputs low until they are stitched. Whatever drove
# the port is taken off it, and removed if nothing else reads it.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    set name [$old getName]
    $bterm disconnect
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        scan_remove_unread [$iterm getInst]
      }
    }
    set old [$block findNet $name]
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

# LINK ONE CHAIN
# QN feeds the next SI, so the chain inverts at every flop.
proc scan_link {chain in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_output_net [$inst findITerm QN]]
  }
  scan_drive_port $out_port $net
}

# RELINK
# Links the chains again in a new order. Nets that only carried the old links
# are removed, and so are buffers that repair put on them.
proc scan_relink {chains ports} {
  set block [ord::get_db_block]
  set old {}
  foreach chain $chains {
    foreach inst $chain {
      lappend old [[[$inst findITerm SI] getNet] getName]
    }
  }
  foreach chain $chains {in_port out_port} $ports {
    # The chain starts behind the scan input's buffer, if it has one.
    set net [[$block findBTerm $in_port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [scan_output_net [$inst findITerm QN]]
    }
    # It ends ahead of the scan output's buffer, if it has one.
    set driver ""
    foreach iterm [[[$block findBTerm $out_port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
      # Port buffers may be held as they are, which their input must pass.
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      set input [$driver findITerm A]
      lappend old [[$input getNet] getName]
      $input disconnect
      $input connect $net
      $driver setDoNotTouch $held
    } else {
      scan_drive_port $out_port $net
    }
  }
  scan_sweep $old
}

# Links one stretch of a chain again: the flops in the given order, from a
# net to the pin that the last flop then feeds.
proc scan_relink_stretch {flops from_net to_iterm} {
  set old [list [[$to_iterm getNet] getName]]
  foreach inst $flops {
    lappend old [[[$inst findITerm SI] getNet] getName]
  }
  set net $from_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [scan_output_net [$inst findITerm QN]]
  }
  $to_iterm disconnect
  $to_iterm connect $net
  scan_sweep $old
}

# Removes the named nets that now feed nothing, with buffers and inverters
# that fed them alone; a flop's output is only disconnected.
proc scan_sweep {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach driver $drivers {
      set inst [$driver getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        scan_remove_unread $inst
      } else {
        $driver disconnect
      }
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# CHECK
# Follows each chain from its input port, through any buffers that repair
# put in, to its output port. Every scan flop must be passed exactly once.
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach item [scan_next [$out getNet]] {
            lappend found $item
          }
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc scan_check {ports} {
  set block [ord::get_db_block]
  set passed [dict create]
  set lengths {}
  foreach {in_port out_port} $ports {
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    while {1} {
      set next {}
      foreach item [scan_next $net] {
        if {[lindex $item 0] eq "flop" || [lindex $item 1] in $ports} {
          lappend next $item
        }
      }
      if {[llength $next] != 1} {
        error "scan_check: chain from $in_port forks or ends after $length flops ($next)"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne $out_port} {
          error "scan_check: chain from $in_port ends at $item"
        }
        break
      }
      set name [$item getName]
      if {[dict exists $passed $name]} {
        error "scan_check: $name is passed twice"
      }
      dict set passed $name 1
      incr length
      set net [[$item findITerm QN] getNet]
    }
    lappend lengths $length
  }
  set total 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      incr total
    }
  }
  if {[dict size $passed] != $total} {
    error "scan_check: chains pass [dict size $passed] of $total scan flops"
  }
  return $lengths
}
