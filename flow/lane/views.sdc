# Lane constraints for the abstract timing views: no driving cells, which write_timing_model would count into every arc

create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Clock edge at the pin, the budget of the view's corner
source [file join [file dirname [info script]] .. .. constraints mpdtc_lane.clock_edge.sdc]
set_input_transition [dict get $clock_edge_budget $::env(VIEW)] [get_ports clk]

source [file join [file dirname [info script]] .. .. constraints mpdtc_lane.interface.sdc]
