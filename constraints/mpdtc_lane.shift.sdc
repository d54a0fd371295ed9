# Lane partition, scan shift mode

# Clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan enable held high, so every scan flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Input drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source [file join [file dirname [info script]] mpdtc_lane.interface.sdc]
