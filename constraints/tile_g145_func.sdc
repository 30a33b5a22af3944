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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {north_tx_data* east_tx_data* south_tx_data* west_tx_data*}]
set_load 5 [get_ports {local_tx_data* scan_out*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link slices and chunk buffer read data
set data_inputs [get_ports {north_rx_data* east_rx_data* south_rx_data* west_rx_data* local_rd_data*}]
set_input_delay {*}$outside -max 355 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# hub strobes, late in the cycle
set strobes [get_ports {rx_push* local_push rx_pop* local_pop reduce_fire pass_fire* lout_pop local_clear}]
set_input_delay {*}$outside -max 395 $strobes
set_input_delay {*}$outside -min 0 $strobes

# reset, static configuration and scan
set other_inputs [get_ports {rst_n opa_port* opb_port* opc_port* operand_en* north_src* east_src* south_src* west_src* local_src* scan_en scan_in*}]
set_input_delay {*}$outside -max 355 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs

# every output goes to a register at the top
set_output_delay {*}$outside -max 465 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
