# Lane constraints for the flow: the functional clock and ports, with scan_en left free so that shift paths get hold repair

create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

source [file join [file dirname [info script]] .. .. constraints mpdtc_lane.interface.sdc]
