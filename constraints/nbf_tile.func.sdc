# CORE CLOCK
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds scan shift and scan mode off.
set_case_analysis 0 [get_ports scan_en]
# Clock gates follow their enables in functional mode.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every functional port is registered next to its pin, so the top gets 60%
# of the cycle outside the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget 408

# Broadcast
set_input_delay {*}$outside -max $budget [get_ports bc_*]
set_input_delay {*}$outside -min 0 [get_ports bc_*]

# Home load
set_input_delay {*}$outside -max $budget [get_ports hl_*]
set_input_delay {*}$outside -min 0 [get_ports hl_*]

# Table
set_output_delay {*}$outside -max $budget [get_ports {tbl_read tbl_index[*]}]
set_output_delay {*}$outside -min 0 [get_ports {tbl_read tbl_index[*]}]
set_input_delay {*}$outside -max $budget [get_ports tbl_coef*]
set_input_delay {*}$outside -min 0 [get_ports tbl_coef*]

# Unload
set_input_delay {*}$outside -max $budget [get_ports {unl_req unl_bank unl_slot*}]
set_input_delay {*}$outside -min 0 [get_ports {unl_req unl_bank unl_slot*}]
set_output_delay {*}$outside -max $budget [get_ports unl_data*]
set_output_delay {*}$outside -min 0 [get_ports unl_data*]

# Configuration and reset
set_input_delay {*}$outside -max $budget [get_ports {cfg_* core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_* core_rst_n}]

# Status
set_output_delay {*}$outside -max $budget [get_ports {pq_stall done*}]
set_output_delay {*}$outside -min 0 [get_ports {pq_stall done*}]

# Scan chains
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
