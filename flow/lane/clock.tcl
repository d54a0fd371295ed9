# Lane clock tree settings
# The SRAM's clock pin hangs on the register tree, so the bank read and the read register share one insertion delay.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 60
