# CLOCK STRUCTURE
# Procedures that the clock-tree stages share: clock gates moved to their
# registers, registers off any gate grouped under a buffer of their own, and
# trunk drivers placed at fixed points.

proc clock_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc clock_gate_output {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    error "clock gate [$gate getName] drives nothing"
  }
  return $net
}

# Sinks of a net: the instances whose input is on it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}

proc clock_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [clock_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {round($sx / [llength $insts])}] [expr {round($sy / [llength $insts])}]
}

# Moves a cell so that its centre lies on a point, clamped to the core.
proc clock_move {inst point} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign $point x y
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Each clock gate goes to the centroid of the registers it clocks, so that
# its leaves start in their middle.
proc clock_gates_to_centroids {gates} {
  set moved 0.0
  foreach gate $gates {
    set sinks [clock_sinks [clock_gate_output $gate]]
    if {[llength $sinks] == 0} {
      continue
    }
    set before [clock_center $gate]
    clock_move $gate [clock_centroid $sinks]
    set after [clock_center $gate]
    set moved [expr {$moved + abs([lindex $after 0] - [lindex $before 0]) + abs([lindex $after 1] - [lindex $before 1])}]
  }
  expr {$moved / [ord::microns_to_dbu 1.0] / max(1, [llength $gates])}
}

# New cell of a master on a new net, placed at a point.
proc clock_buffer {name master_name input_net point} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  clock_move $inst $point
  return $inst
}

proc clock_output {inst} {
  [$inst findITerm Y] getNet
}

# Hangs the clock pins of a list of sinks from another net.
proc clock_move_sinks {sinks pin_name net} {
  foreach inst $sinks {
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
  }
}

# Index of the nearest point of a list.
proc clock_nearest {point points} {
  set best 0
  set best_distance ""
  set index 0
  foreach candidate $points {
    set distance [expr {abs([lindex $candidate 0] - [lindex $point 0]) + abs([lindex $candidate 1] - [lindex $point 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}
