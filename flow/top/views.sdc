# Top constraints for the abstract timing views: the flow's constraints without driving cells, which
# write_timing_model would count into every arc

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

# Loads and slew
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
set scan_delay [expr {0.2 * $period}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# West end, test inputs and reset
# As in the flow's constraints, scan_en and test_mode are left free and rst_n is timed as an input with
# the scan budget, so that the view holds an arc from every input.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_input_delay {*}$outside -max $scan_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
