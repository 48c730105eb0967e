# ASAP7 VIEWS
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_rc_file $kit_dir/setRC.tcl
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_cells {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}

# Flops and clock gates come from LVT only, so the SLVT list has no SEQ file.
proc kit_liberty {corner} {
  global kit_lib_dir
  set files {}
  foreach {group stamp} {SEQ 220123 AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set name asap7sc7p5t_${group}_LVT_${corner}_nldm_$stamp.lib
    if {$group ne "SEQ"} {
      append name .gz
    }
    lappend files $kit_lib_dir/$name
  }
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend files $kit_lib_dir/asap7sc7p5t_${group}_SLVT_${corner}_nldm_$stamp.lib.gz
  }
  return $files
}

# CELLS KEPT OUT
# DFFHQx4 has no scan twin. Negative-edge flops, latches and the flop with
# asynchronous set and reset have no place in this design.
set kit_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFL*_ASAP7*
  DFFASRHQN*_ASAP7*
  DHLx*_ASAP7*
  DLLx*_ASAP7*
}

# HOLD CELLS
# The kit's hold buffers are weak (the *xp* pattern above bars them), which
# suits hold repair alone: one gives 10 to 15 ps at FF in less area than a
# BUFx2. They are allowed only around hold repair.
set kit_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc repair_hold {margin args} {
  unset_dont_use [get_lib_cells $::kit_hold_cells]
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use [get_lib_cells $::kit_hold_cells]
}

# Scan flops and clock gates are placed by the scan swap and by the RTL.
set synth_dont_use [concat $kit_dont_use {SDF*_ASAP7* ICG*_ASAP7*}]

# SLVT cells may be at most this share of all cells, at every stage.
set slvt_limit 0.25
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}

# SCAN FLOPS
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
