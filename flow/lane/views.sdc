# Lane constraints for the abstract timing views: no driving cells, which write_timing_model would count into every arc

create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

source [file join [file dirname [info script]] .. .. constraints mpdtc_lane.interface.sdc]
