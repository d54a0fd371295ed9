# Flow constraints: the functional mode with the test inputs left free, so shift paths get hold repair too
source constraints/mpdtc.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Test inputs
# The tester changes scan_en and test_mode a whole shift cycle ahead of the edge that uses them, so
# here they may take a whole functional cycle from the west end to the far lanes.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

# Reset
# With test_mode free, rst_n also reaches every reset pin through the bypass, as it does in shift.
# It is timed there as an input with the scan budget rather than bounded as in the functional mode.
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$outside -max $scan_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
