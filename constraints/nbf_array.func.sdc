# CLOCKS
create_clock -name core_clk -period 680 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds both scan controls low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays get twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports frc_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# IMPORT PORT
set_input_delay {*}$core_outside -max 270 [get_ports {imp_valid imp_last imp_empty imp_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {imp_valid imp_last imp_empty imp_data[*]}]
set_output_delay {*}$core_outside -max 270 [get_ports imp_ready]
set_output_delay {*}$core_outside -min 0 [get_ports imp_ready]

# HOME LOAD PORT
set_input_delay {*}$core_outside -max 305 [get_ports {hld_valid hld_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {hld_valid hld_data[*]}]
set_output_delay {*}$core_outside -max 305 [get_ports hld_ready]
set_output_delay {*}$core_outside -min 0 [get_ports hld_ready]

# FORCE PORT
set_input_delay {*}$core_outside -max 340 [get_ports frc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports frc_ready]
set_output_delay {*}$core_outside -max 340 [get_ports {frc_valid frc_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {frc_valid frc_data[*]}]

# CORE RESET AND SCAN
set_input_delay {*}$core_outside -max 340 [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay {*}$core_outside -max 340 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 340 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# AHB SLAVE
set_input_delay {*}$fab_outside -max 900 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$fab_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_output_delay {*}$fab_outside -max 900 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 340 [get_ports {scan_in[16]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fab_outside -max 340 [get_ports {scan_out[16]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[16]}]

# CROSSINGS
# The slave's request and holding registers reach the core through a synchronizer and the handshake. The delay is bounded to one core period so that the data settles before the synchronized request.
set_max_delay 680 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The clocks have no phase relation, so hold is not checked on these paths.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The acknowledge, the read data and the core ready flag return to the slave the same way, with the same bound.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The clocks have no phase relation, so hold is not checked on these paths.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
