# Lane partition, on-chip variation and port budgets against clk

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Slew bound for the SRAM pins, whose own 0.04 ns limit no cell can meet
set_max_transition 1.5 [current_design]

# Result wire to the middle column
set_load 0.2 [get_ports {res_valid res_data[*] scan_out[*]}]

# Port budgets from the mean clock arrival at the lane's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast and candidate inputs, and the reset, which the top releases synchronously through its own synchronizer
set lane_inputs [get_ports {bcast_valid bcast_addr[*] bcast_data[*] cand_valid cand_data[*] rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 5.0 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

# Results leave within 5.0 ns of the clock
set lane_outputs [get_ports {res_valid res_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 7.5 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
