source flow/common/session.tcl
source scripts/scan_swap.tcl
open_stage $::env(IN_DB)

# OUTLINE
# 286 rows of 2849 sites give a core of 153.846 x 77.22 um, which the first
# synthesis fills to 68% once its flops have their scan twins. The north
# margin is wider to keep the M5 pins clear of the M5 straps.
initialize_floorplan -site $kit_site -die_area {0 0 154.926 78.84} -core_area {0.54 0.54 154.386 77.76}
source $kit_dir/openRoad/make_tracks.tcl

# TAPS
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell

# PINS
# Every port is on the north edge, which faces the spine, with a stretch for
# each interface. The clock is in the middle, and the table port at the west
# end, which faces the trunk in the R0 orientation.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / 1000.0}]
set middle [expr {$die_width / 2}]
set corner_gap 2.0
set group_gap 1.0

set sides [list \
  $corner_gap [expr {$middle - $group_gap}] {tbl_* unl_* cfg_* {pq_stall done* core_rst_n scan_*}} \
  [expr {$middle + $group_gap}] [expr {$die_width - $corner_gap}] {bc_* hl_*}]
foreach {start end groups} $sides {
  set sizes [lmap group $groups {llength [get_ports $group]}]
  set pitch [expr {($end - $start - $group_gap * ([llength $groups] - 1)) / [tcl::mathop::+ {*}$sizes]}]
  foreach group $groups size $sizes {
    set names [lmap port [get_ports $group] {get_name $port}]
    set stop [expr {$start + $pitch * $size}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $stop]
    set start [expr {$stop + $group_gap}]
  }
}
set_io_pin_constraint -pin_names core_clk -region [format "top:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner_gap \
  -exclude left:* -exclude right:* -exclude bottom:*

# SCAN FLOPS
puts "scan swap: [scan_swap $scan_twins scan_en] flops"

report_stage
save_stage
