source flow/common/session.tcl
open_stage $::env(IN_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach M5 straps over the cell rows. M6 and M7 cover the
# whole block, tiles and SRAMs included. M8 and M9 form the mesh that the
# bumps feed, and its M9 straps are the block's supply pins. The M8 and M9
# straps are 1.9 um wide at a 6 um pitch, which leaves the 1.0 um that wide
# metal needs between VDD and VSS. A sparser mesh dropped over 2.5%.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.9 -pitch 6.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.9 -pitch 6.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut pitches of these vias break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM's supply pins run across it on M4, so M5 straps over the SRAM
# take them up to the core grid's M6.
define_pdn_grid -macro -name sram -cells fakeram_256x128 -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# TILE GRID
# The tile brings its supply up to M5 straps, which the core grid's M6 crosses.
define_pdn_grid -macro -name tile -cells nbf_tile -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# BUMP FEED POINTS
# Each rail has a bump every 50 um in both directions, and VDD and VSS
# alternate every 25 um along each row of bumps. A bump feeds the rail's M9
# straps where they pass under its 16 um pad, and only pads that lie wholly
# on the block count.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [lmap point [[$block getDieAreaPolygon] getPoints] {
  list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}]

proc on_die {x y} {
  set inside 0
  set previous [lindex $::outline end]
  foreach point $::outline {
    lassign $previous x0 y0
    lassign $point x1 y1
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set inside [expr {!$inside}]
    }
    set previous $point
  }
  return $inside
}

set bump_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set out [open $stage_dir/bumps.tsv w]
puts $out "net\tlayer\tx_um\ty_um"
foreach net {VDD VSS} start {12.5 37.5} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
      }
    }
  }
  for {set x $start} {$x < [$die xMax] / $dbu} {set x [expr {$x + $bump_pitch}]} {
    for {set y 25.0} {$y < [$die yMax] / $dbu} {set y [expr {$y + $bump_pitch}]} {
      set half [expr {$pad / 2}]
      if {![on_die [expr {$x - $half}] [expr {$y - $half}]] || ![on_die [expr {$x + $half}] [expr {$y - $half}]]
          || ![on_die [expr {$x - $half}] [expr {$y + $half}]] || ![on_die [expr {$x + $half}] [expr {$y + $half}]]} {
        continue
      }
      foreach strap $straps {
        lassign $strap sx y0 y1
        if {abs($sx - $x) <= $half && $y >= $y0 && $y <= $y1} {
          puts $out [format "%s\tM9\t%.3f\t%.3f" $net $sx $y]
        }
      }
    }
  }
}
close $out

save_stage
