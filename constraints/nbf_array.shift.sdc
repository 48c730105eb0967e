# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable and the clock gates' test enable high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

set core_inputs [get_ports {imp_valid imp_last imp_empty imp_data[*] hld_valid hld_data[*] frc_ready core_rst_n scan_en scan_mode}]
set core_outputs [get_ports {imp_ready hld_ready frc_valid frc_data[*]}]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fab_rst_n scan_in[16]}]
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[16]}]

# CORE_CLK PORTS
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# FAB_CLK PORTS
set_input_delay {*}$fab_outside -max 4000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 4000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# CROSSINGS
# Every scan chain stays within one clock, so only functional data crosses
# between the clocks in shift. The slave's request and holding registers
# reach the core as in functional mode, with the same bound of one core
# period.
set_max_delay 680 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# In shift the core flops take their scan inputs and the SRAM contents do
# not matter, so nothing captures this data and hold is not checked here.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# The acknowledge, the read data and the core ready flag return to the
# slave the same way, with the same bound.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The slave's flops also take their scan inputs in shift, so hold is not
# checked on these paths.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
