# Top-level clock tree settings

# Trunk
# clk enters at the west end on met5, and its root buffer stands in the port strip beside the pin. Lanes
# 0 and 1 and the plain channel hold no cells, so the trunk crosses them unbuffered on met5 (about
# 1,570 um), is repeated at the column's west edge and ends at the column's centre, where the tree fans out.
set clock_port clk
set trunk_layer met5
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_width 1.6

# Fan-out
# From the centre the tree is balanced to all sinks alike: the four lane clock pins, whose insertion
# delay comes from the lane's timing view, the top's registers, and the SRAM clock pins, which hang on
# the register tree rather than on a separate macro tree.
set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set tree_root_buffer sky130_fd_sc_hd__clkbuf_16
set tree_wire_layer met3
set sink_cluster_size 20
set sink_cluster_diameter 60
set balance_levels 1
