source flow/common/session.tcl
source scripts/scan_swap.tcl
open_stage $::env(IN_DB)

set block [ord::get_db_block]
set row_height 0.27
set site_width 0.054
set track_offset 0.012 ;# M4 and M5
set track_pitch 0.048

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# OUTLINE
set tile_master [[ord::get_db] findMaster nbf_tile]
set tile_w [microns [$tile_master getWidth]]
set tile_h [microns [$tile_master getHeight]]
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_w [microns [$ram_master getWidth]]
set ram_h [microns [$ram_master getHeight]]

set tooth_h 24.0       ;# L1 and L2
set ahb_gap 45.0       ;# between the left pairs
set trunk_w 150.0
set tile_gap 5.0       ;# left tiles to the trunk, trunk to the notch edge
set channel 10.0       ;# between the two right columns
set pin_strip 5.4      ;# above tiles 6 and 7, for the force pins
set edge 1.08          ;# die to core, so that the outer rails lie inside
set snap_room 0.1      ;# tiles move onto rows and tracks

set trunk_x0 [snap [expr {$edge + $tile_w + $tile_gap}] $site_width]
set trunk_x1 [snap [expr {$trunk_x0 + $trunk_w}] $site_width]
set die_w [snap [expr {$trunk_x1 + 2 * $tile_w + $channel + 2 * $snap_room + $edge}] $site_width]
set die_h [snap [expr {4 * $tile_h + 2 * $tooth_h + $ahb_gap + 2 * $snap_room + 2 * $edge}] $row_height]
set notch_y [snap [expr {$die_h / 2}] $row_height]
set upper_y [expr {$notch_y - $pin_strip - $tile_h}]

set die [list 0 0 $die_w 0 $die_w $notch_y $trunk_x1 $notch_y $trunk_x1 $die_h 0 $die_h]
set core_x1 [expr {$die_w - $edge}]
set core_y1 [expr {$die_h - $edge}]
set core [list $edge $edge $core_x1 $edge $core_x1 [expr {$notch_y - $edge}] \
  [expr {$trunk_x1 - $edge}] [expr {$notch_y - $edge}] [expr {$trunk_x1 - $edge}] $core_y1 $edge $core_y1]
initialize_floorplan -die_area $die -core_area $core -site $kit_site
source $kit_dir/openRoad/make_tracks.tcl

# Signals stay on M7 and below, and only M6 and M7 pass over the tiles. M8
# and M9 carry the grid alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# TILES
# Ports face the tooth and the short end faces the trunk. Tiles below a
# tooth are R0 and tiles above it MX, and the left column mirrors both about
# Y. Instance names keep the netlist's escapes.
# Each slot gives the corner that the tile is pushed from, and the tile then
# moves away from it onto the row grid, the site grid and the M5 tracks.
set tile_slots [dict create \
  0 [list $edge $edge MY 1 1] \
  1 [list $edge [expr {$edge + $tile_h + $tooth_h}] R180 1 1] \
  3 [list $edge [expr {$core_y1 - $snap_room - $tile_h}] R180 1 -1] \
  2 [list $edge {} MY 1 -1] \
  4 [list $trunk_x1 $edge R0 1 1] \
  5 [list [expr {$core_x1 - $snap_room - $tile_w}] $edge R0 -1 1] \
  6 [list $trunk_x1 $upper_y MX 1 1] \
  7 [list [expr {$core_x1 - $snap_room - $tile_w}] $upper_y MX -1 1]]

proc snap_toward {value step direction} {
  set units [expr {$value / $step}]
  set units [expr {$direction > 0 ? ceil($units - 1e-6) : floor($units + 1e-6)}]
  expr {$units * $step}
}

# The core grid's M6 straps of both nets alternate every 2.7 um from the
# core's lower edge. Where a strap ran along a port edge, just outside it,
# the router left shorts and spacing violations on M5 and M6 at tiles 1 and
# 3. A port edge is therefore kept at least half that pitch from the next
# strap outside the tile.
set strap_pitch 2.7
set strap_width 0.288

proc port_edge_clear {edge_y side} {
  global edge strap_pitch strap_width
  set phase [expr {fmod($edge_y - $edge + 1e-6, $strap_pitch) - 1e-6}]
  if {$side eq "top"} {
    return [expr {$phase > $strap_width / 2 && $phase <= $strap_pitch / 2 + 1e-6}]
  }
  expr {$phase >= $strap_pitch / 2 - 1e-6 && $phase < $strap_pitch - $strap_width / 2}
}

# The tile's port pins must also land on the top's M5 tracks, which the site
# grid meets every eighth site.
set m5_offset [expr {round($track_offset * [$block getDbUnitsPerMicron])}]
set m5_pitch [expr {round($track_pitch * [$block getDbUnitsPerMicron])}]

proc port_on_track {inst} {
  global m5_offset m5_pitch
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    return [expr {(([$box xMin] + [$box xMax]) / 2 - $m5_offset) % $m5_pitch == 0}]
  }
  error "[$inst getName] has no signal pins"
}

set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nbf_tile"} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
    dict set tile_insts $tile $inst
  }
}

# Tile 2 hangs a tooth below tile 3, wherever that came to rest.
set tile_y {}
dict for {tile slot} $tile_slots {
  set inst [dict get $tile_insts $tile]
  lassign $slot x y orientation x_direction y_direction
  if {$tile == 2} {
    set y [expr {[dict get $tile_y 3] - $tooth_h - $tile_h}]
  }
  set side [expr {$orientation in {R0 MY} ? "top" : "bottom"}]
  set y [snap_toward $y $row_height $y_direction]
  while {![port_edge_clear [expr {$side eq "top" ? $y + $tile_h : $y}] $side]} {
    set y [expr {$y + $y_direction * $row_height}]
  }
  dict set tile_y $tile $y
  set x [snap_toward $x $site_width $x_direction]
  for {set step 0} {$step < 8} {incr step} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    if {[port_on_track $inst]} {
      break
    }
    set x [expr {$x + $x_direction * $site_width}]
    $inst setPlacementStatus PLACED
  }
  if {![port_on_track $inst]} {
    error "no site puts the pins of [$inst getName] on tracks"
  }
}

# SRAMS
# Four columns of three. Columns A and B face each other across the left
# channel, C and D across the right one, and B and C stand back to back.
set column_x [dict create \
  A $trunk_x0 \
  D [expr {$trunk_x1 - $tile_gap - $ram_w}]]
set pin_channel [expr {([dict get $column_x D] - $trunk_x0 - 3 * $ram_w) / 2}]
dict set column_x B [expr {$trunk_x0 + $ram_w + $pin_channel}]
dict set column_x C [expr {[dict get $column_x B] + $ram_w}]
set column_orientation [dict create A MY B R0 C MY D R0]
set row_y [dict create \
  low $edge \
  mid [snap [expr {$notch_y - $ram_h / 2}] $row_height] \
  high [expr {floor(($core_y1 - $ram_h) / $row_height) * $row_height}]]

# Table SRAMs sit by their tile's tooth, the import buffers along the import
# pins, the force buffer at the notch corner and the home buffer at the foot.
set ram_slots [dict create \
  table0 {A low}  table1 {A mid} table2 {A high} \
  home   {B low}  table6 {B mid} table3 {B high} \
  table4 {C low}  table7 {C mid} import0 {C high} \
  table5 {D low}  force  {D mid} import1 {D high}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_tooth\\?\[(\d+)\\?\]\.g_tile\\?\[(\d+)\\?\]} $name -> tooth tile]} {
    set role table[expr {2 * $tooth + $tile}]
  } elseif {[regexp {g_buffer\\?\[(\d+)\\?\]} $name -> buffer]} {
    set role import$buffer
  } elseif {[string match u_home.* $name]} {
    set role home
  } elseif {[string match u_force.* $name]} {
    set role force
  } else {
    error "no slot for SRAM $name"
  }
  lassign [dict get $ram_slots $role] column row
  place_macro -macro_name $name -orientation [dict get $column_orientation $column] \
    -location [list [dict get $column_x $column] [dict get $row_y $row]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Row pieces narrower than a tap pitch beside the macros are dropped.
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 5.4

# NOTCH EDGES
# The notch is held by an obstruction on every layer, which the imp_ and frc_
# pins touch. The router counted a short and an end-of-line violation at each
# of them, so the notch obstructions on the pin layers take no spacing. The
# notch edges then behave like the straight edges of the die.
set notch_obstructions 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] in {M4 M5}
      && abs([microns [$box xMin]] - $trunk_x1) < 1e-3 && abs([microns [$box yMin]] - $notch_y) < 1e-3} {
    $obstruction setMinSpacing 0
    incr notch_obstructions
  }
}
if {$notch_obstructions != 2} {
  error "found $notch_obstructions notch obstructions on M4 and M5, expected 2"
}

# PINS
# Pins run in bus order along their edge, centred on routing tracks.
set pin_depth 0.5

proc pin_line {ports layer edge at inward from to} {
  global track_offset track_pitch pin_depth
  set step [expr {($to - $from) / [llength $ports]}]
  set depth_center [expr {$at + $inward * $pin_depth / 2}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    if {$edge eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $depth_center $along] -pin_size [list $pin_depth 0.024]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $depth_center] -pin_size [list 0.024 $pin_depth]
    }
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set channel_a_x0 [expr {$trunk_x0 + $ram_w + 2}]
set channel_a_x1 [expr {[dict get $column_x B] - 2}]
set channel_b_x0 [expr {[dict get $column_x C] + $ram_w + 2}]
set channel_b_x1 [expr {[dict get $column_x D] - 2}]

pin_line [concat [bus imp_data 128] imp_valid imp_last imp_empty imp_ready] \
  M4 vertical $trunk_x1 -1 [expr {$notch_y + 2}] [expr {$die_h - 2}]
# The clock enters at the inner corner of the notch, the middle of the L,
# which is the nearest point of the edge to the farthest tiles of both arms.
pin_line core_clk M4 vertical $trunk_x1 -1 [expr {$notch_y + 0.5}] [expr {$notch_y + 1.5}]
pin_line [concat frc_valid frc_ready [bus frc_data 116]] \
  M5 horizontal $notch_y -1 [expr {$trunk_x1 + 2}] [expr {$trunk_x1 + 122}]
pin_line [concat hld_valid hld_ready [bus hld_data 128]] \
  M5 horizontal 0 1 $channel_a_x0 $channel_a_x1
pin_line [concat [bus scan_in 17] scan_en core_rst_n scan_mode [bus scan_out 17]] \
  M5 horizontal 0 1 $channel_b_x0 $channel_b_x1
pin_line [concat fab_clk fab_rst_n ahb_hsel [bus ahb_haddr 13] [bus ahb_htrans 2] ahb_hwrite \
    [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp] \
  M4 vertical 0 1 [expr {$edge + 2 * $tile_h + $tooth_h + 2}] [expr {$edge + 2 * $tile_h + $tooth_h + $ahb_gap - 2}]

# RESULTS
set out [open $stage_dir/outline.txt w]
puts $out [format "die bounding box  %.3f x %.3f" $die_w $die_h]
puts $out [format "notch             x %.3f to %.3f, y %.3f to %.3f" $trunk_x1 $die_w $notch_y $die_h]
puts $out [format "die area          %.1f" [expr {$die_w * $die_h - ($die_w - $trunk_x1) * ($die_h - $notch_y)}]]
puts $out [format "core area         %.1f" [expr {($core_x1 - $edge) * ($core_y1 - $edge) - ($core_x1 - $trunk_x1 + $edge) * ($core_y1 - $notch_y + $edge)}]]
puts $out [format "tile              %.3f x %.3f" $tile_w $tile_h]
puts $out [format "trunk             x %.3f to %.3f" $trunk_x0 $trunk_x1]
puts $out [format "teeth             L1 %.2f, L2 %.2f, R1 %.2f" \
  [expr {[dict get $tile_y 1] - [dict get $tile_y 0] - $tile_h}] \
  [expr {[dict get $tile_y 3] - [dict get $tile_y 2] - $tile_h}] [expr {$upper_y - $tile_h}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [format "%-48s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
puts $out [join [lsort $macros] \n]
close $out

# SCAN FLOPS
puts "scan swap: [scan_swap $scan_twins scan_en] flops"

report_stage
save_stage
