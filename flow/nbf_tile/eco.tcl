source flow/common/session.tcl

# FUNCTIONAL VIEW
# The flow's constraints leave scan_en and scan_mode free. Held by case
# analysis, as in sign-off, the full adders of the force pipe whose inputs
# share one signal are timed as switching together and read up to 15 ps
# faster at FF, so a few ends that met hold at the route stage miss it here.
# They are repaired on the routed wires in this view.
set eco_sdc constraints/$level.func.sdc

set eco_signal_layers M2-M5
set eco_layer_adjustment 0.25
set eco_bottom_layer M2
set eco_top_layer M5
set eco_fillers {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend eco_fillers ${cell}_ASAP7_75t_$flavor
  }
}

source flow/common/eco.tcl
