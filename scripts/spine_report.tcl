source flow/common/session.tcl

foreach name {DEF SPEF OUT MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_FF} {
  if {![info exists ::env($name)]} {
    error "spine report: $name is not set"
  }
}
foreach file [concat $::env(DEF) $::env(SPEF) $::env(MACRO_LEFS) $::env(MACRO_LIBS_SS) $::env(MACRO_LIBS_FF)] {
  if {![file readable $file]} {
    error "spine report: $file is missing"
  }
}

# ROUTED TOP
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
  read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
  foreach file [concat [kit_liberty $corner] $::env(MACRO_LIBS_$corner)] {
    read_liberty -corner $corner $file
  }
}
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_microns {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}

# Walks back from a tile pin through buffers and inverters to the flop
# that drives it. Returns the flop's name and the wire of every net passed.
proc trace_back {iterm} {
  set length 0.0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set length [expr {$length + [wire_microns $net]}]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $length]
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return [list [string map {\\ {}} [$driver getName]] $length]
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  list "" $length
}

# Worst slack over the pins, setup at SS and hold at FF, in ps.
proc worst_at {pins} {
  set setup ""
  set hold ""
  foreach pin $pins {
    foreach {kind corner} {max SS min FF} {
      set path [lindex [find_timing_paths -to $pin -path_delay $kind -corner $corner] 0]
      if {$path eq ""} {
        continue
      }
      set slack [sta::time_sta_ui [$path slack]]
      if {$kind eq "max"} {
        if {$setup eq "" || $slack < $setup} {
          set setup $slack
        }
      } elseif {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
    }
  }
  list $setup $hold
}

# PATHS BY TILE
# Broadcast paths run from a u_bcast stage flop to the tile's bc_ pins, and
# table paths from a u_table coef stage to its tbl_coef pins.
set rows {}
set bad_sources {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nbf_tile"} {
    continue
  }
  regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
  set row [list $tile [string map {\\ {}} [$inst getName]]]
  foreach {pattern source} {bc_* {^u_bcast\.} tbl_coef* {^u_table\..*coef\d_q}} {
    set pins {}
    set length 0.0
    foreach iterm [$inst getITerms] {
      if {![string match $pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [trace_back $iterm] flop wire
      if {![regexp $source $flop]} {
        lappend bad_sources "[$inst getName]/[[$iterm getMTerm] getName] from '$flop'"
      }
      set length [expr {$length + $wire}]
      lappend pins [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
    }
    lassign [worst_at $pins] setup hold
    lappend row [llength $pins] $setup $hold $length
  }
  lappend rows $row
}
if {[llength $rows] != 8} {
  error "spine report: found [llength $rows] tiles, not 8"
}
if {[llength $bad_sources]} {
  error "spine report: pins not driven by their spine: [lrange $bad_sources 0 9]"
}

# TABLE
set columns {tile instance bc_pins bc_setup_ps bc_hold_ps bc_wire_um tbl_pins tbl_setup_ps tbl_hold_ps tbl_wire_um}
set lines {}
foreach row [lsort -integer -index 0 $rows] {
  lassign $row tile name bc_pins bc_setup bc_hold bc_wire tbl_pins tbl_setup tbl_hold tbl_wire
  lappend lines [list $tile $name $bc_pins [format %.1f $bc_setup] [format %.1f $bc_hold] [format %.0f $bc_wire] \
    $tbl_pins [format %.1f $tbl_setup] [format %.1f $tbl_hold] [format %.0f $tbl_wire]]
}
set widths {}
foreach column $columns index [lsearch -all $columns *] {
  set width [string length $column]
  foreach line $lines {
    set width [expr {max($width, [string length [lindex $line $index]])}]
  }
  lappend widths $width
}
set rule [join [lmap width $widths {string repeat = $width}] " "]
set out [open $::env(OUT) w]
puts $out "Spine paths by tile"
puts $out "==================="
puts $out ""
puts $out "Setup slack at SS and hold slack at FF, with extracted wires. Wire is the"
puts $out "routed length of the nets from the last spine flop to the tile's pins, so"
puts $out "a net that feeds several tiles of a tooth counts for each."
puts $out ""
puts $out $rule
puts $out [string trimright [join [lmap column $columns width $widths {format "%-*s" $width $column}] " "]]
puts $out $rule
foreach line $lines {
  puts $out [string trimright [join [lmap item $line width $widths {format "%-*s" $width $item}] " "]]
}
puts $out $rule
close $out
puts "spine report: [llength $lines] tiles in $::env(OUT)"
