source flow/common/session.tcl

# FLOW VIEW
# Hold at the router's extraction is repaired in the flow's constraints,
# whose free scan enables cover the paths of both modes.
set eco_sdc $sdc_file

set eco_signal_layers M2-M7
set eco_layer_adjustment 0.3
set eco_bottom_layer M2
set eco_top_layer M7
set eco_fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PORT HOLD
# As on the global routes, the inputs' hold is repaired for 7 ps more than
# the registers'.
proc eco_hold_view {} {
  input_hold_view 7 {fab_clk {^(ahb_h.*|fab_rst_n|scan_in\[16\])$} core_clk .}
}

source flow/common/eco.tcl
