# mpdtc, functional mode at 80 MHz

# Clock
set period 12.5
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Test inputs
# Scan shift and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers, loads and slew
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North edge, stream in
set stream_inputs [get_ports {in_valid in_first in_last in_data*}]
set_input_delay {*}$outside -max 5.0 $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs

# North edge, ready and status
set north_outputs [get_ports {in_ready status_*}]
set_output_delay {*}$outside -max 5.0 $north_outputs
set_output_delay {*}$outside -min 0.0 $north_outputs

# South edge, switch command
set command_outputs [get_ports cmd_*]
set_output_delay {*}$outside -max 5.6 $command_outputs
set_output_delay {*}$outside -min 0.0 $command_outputs

# West end, scan chains
# The scan ports reach only scan-data pins that scan_en deselects here. We still time them with the shift
# mode's share of the period (10 ns of 50), so they stay constrained and the flow repairs them with the rest.
set scan_delay [expr {0.2 * $period}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# West end, reset
# rst_n is asserted asynchronously and, with test_mode at 0, reaches only the first stages of the reset
# synchronizer, which retime its release. Its wire is bounded instead of timed, and it has no hold check.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
