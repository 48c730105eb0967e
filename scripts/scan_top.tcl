# SCAN CHAINS OF THE TOP
# Chains 0 to 15 run from the scan input through a head flop, a slice of the
# top's flops and two tile chains to a tail flop and the scan output; chain
# 16 holds the fab_clk flops (flow/nbf_array/place.tcl stitches them).

# Each chain is followed from its input through flops, repair buffers and
# tile chains to its own output, and every scan flop is passed once.
proc top_chain_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list tile [$inst findITerm "scan_out\[$index\]"]]
    } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[top_chain_next [$out getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

proc top_chain_check {} {
  set block [ord::get_db_block]
  set passed [dict create]
  set lengths {}
  for {set chain 0} {$chain < 17} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
      set next [top_chain_next $net]
      if {[llength $next] != 1} {
        error "chain $chain forks or ends after $length flops ($next)"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          error "chain $chain ends at $item"
        }
        break
      }
      if {$kind eq "tile"} {
        set net [$item getNet]
        continue
      }
      if {[dict exists $passed [$item getName]]} {
        error "[$item getName] is passed twice"
      }
      dict set passed [$item getName] 1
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
    error "chains pass [dict size $passed] of $total scan flops"
  }
  return $lengths
}

# The slices, each as its head flop, its flops in chain order and the tile
# scan input that the last of them feeds.
proc top_chain_slices {} {
  set block [ord::get_db_block]
  set slices {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set next [top_chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    lassign [lindex $next 0] kind head
    if {[llength $next] != 1 || $kind ne "flop"} {
      error "chain $chain starts at $next"
    }
    set flops {}
    set net [[$head findITerm QN] getNet]
    while {1} {
      set next [top_chain_next $net]
      lassign [lindex $next 0] kind item
      if {[llength $next] != 1 || $kind eq "port"} {
        error "chain $chain forks or ends in its slice ($next)"
      }
      if {$kind eq "tile"} {
        break
      }
      lappend flops $item
      set net [[$item findITerm QN] getNet]
    }
    # The tile's scan input is the load that top_chain_next passed.
    set tile [$item getInst]
    set index [regsub {^scan_out} [[$item getMTerm] getName] {}]
    lappend slices [list $head $flops [$tile findITerm "scan_in$index"]]
  }
  return $slices
}
