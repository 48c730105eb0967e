source flow/common/session.tcl

# HOLD CELLS
set ::kit_hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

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
# The inputs' hold is repaired here alone, on extracted wires, for 10 ps
# more than the registers', since sign-off asks 10 ps of them at FF and
# the mode constraints take the clock's mean from a reference register,
# which left 2.5 ps less than the flow's view with 7 ps. The
# earlier stages leave the inputs out, and pad no register end that meets
# the margin, so this pass may add up to 10% of the cells. A hold cell
# costs about twice at SS what it gives at FF, and one at the head of
# frc_ready left its setup at +6.9 ps, so the pass keeps 35 ps of setup,
# the port paths' 30 ps and a little more. Setup is then repaired to 32 ps
# by sizing, without taking buffers out. The registers' hold pass after it
# runs on the plain constraints and keeps the shared 2%.
proc eco_hold_view {} {
  global eco_sdc
  input_hold_view 10 {fab_clk {^(ahb_h.*|fab_rst_n|scan_in\[16\])$} core_clk .}
  repair_hold 5 -max_buffer_percent 10 -setup_margin 35
  read_sdc $eco_sdc
  repair_timing -setup -setup_margin 32 -skip_buffer_removal
}

source flow/common/eco.tcl
