# CLOCK
create_clock -name clk -period 690 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shifting is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set link_outputs [get_ports {north_*x_* east_*x_* south_*x_* west_*x_*} -filter "direction == output"]
set_load 10 $link_outputs
set_load 5 [get_ports {local_rx_ready local_tx_data* local_tx_valid scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link ports
set link_inputs [get_ports {north_*x_* east_*x_* south_*x_* west_*x_*} -filter "direction == input"]
set_input_delay {*}$outside -max 390 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 390 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# local port, reset, block ID and scan
set local_inputs [get_ports {local_rx_data* local_rx_valid local_tx_ready rst_n block_id* scan_en scan_in*}]
set local_outputs [get_ports {local_rx_ready local_tx_data* local_tx_valid scan_out*}]
set_input_delay {*}$outside -max 300 $local_inputs
set_input_delay {*}$outside -min 0 $local_inputs
set_output_delay {*}$outside -max 300 $local_outputs
set_output_delay {*}$outside -min 0 $local_outputs
