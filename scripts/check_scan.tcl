# CLOCK PORT OF A PIN
# Traced back through buffers, inverters and clock gates to a port.
proc chain_clock {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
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
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc chain_is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# SYNCHRONIZER FIRST STAGES
# The first register of sync_2ff, whose D comes from a flop of another
# clock through repeaters and at most two gates, since synthesis folds its
# reset into D. A reset tree's stage1 has no other clock behind it.
proc chain_other_clock {net clock gates {steps 0}} {
  if {$net eq "NULL" || $gates > 2 || $steps > 16} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    if {[[$driver getMaster] isBlock]} {
      return 0
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return [expr {[chain_clock [$driver findITerm CLK]] ne $clock}]
    }
    set next [expr {[chain_is_repeater $driver] ? $gates : $gates + 1}]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [chain_other_clock [$input getNet] $clock $next [expr {$steps + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc chain_is_sync_first {flop} {
  if {![string match *stage1* [$flop getName]]} {
    return 0
  }
  chain_other_clock [[$flop findITerm D] getNet] [chain_clock [$flop findITerm CLK]] 0
}

# NEXT STEPS OF A CHAIN
# The scan inputs, macro chain inputs and scan outputs that a net reaches,
# through any repeaters. Functional loads are left aside.
proc chain_next {net {seen {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list macro $inst $index]
    } elseif {[chain_is_repeater $inst] && [$inst getName] ni $seen} {
      lappend seen [$inst getName]
      set out [chain_output $inst]
      if {$out ne "NULL"} {
        lappend found {*}[chain_next $out $seen]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

# ONE CHAIN
# Returns the flops and macro chains in order and the port it ends at, or
# raises an error where it forks, stops or loops.
proc chain_trace {index} {
  set block [ord::get_db_block]
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    error "scan_in\[$index\] is not connected"
  }
  set net [$start getNet]
  set flops {}
  set macros {}
  set steps {}
  set passed [dict create]
  for {set count 0} {$count < 100000} {incr count} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      error "chain $index forks or stops after [llength $flops] flops ([llength $next] ways on)"
    }
    lassign [lindex $next 0] kind item macro_index
    switch $kind {
      port {
        return [dict create flops $flops macros $macros steps $steps end $item]
      }
      macro {
        lappend macros [list $item $macro_index]
        lappend steps macro
        set out [$item findITerm "scan_out\[$macro_index\]"]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          error "chain $index stops at [$item getName] scan_out\[$macro_index\]"
        }
        set net [$out getNet]
      }
      flop {
        if {[dict exists $passed [$item getName]]} {
          error "chain $index loops at [$item getName]"
        }
        dict set passed [$item getName] 1
        lappend flops $item
        lappend steps flop
        set out [$item findITerm QN]
        if {$out eq "NULL"} {
          set out [$item findITerm Q]
        }
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          error "chain $index stops at [$item getName]"
        }
        set net [$out getNet]
      }
    }
  }
  error "chain $index does not end"
}
