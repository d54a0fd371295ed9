# Placement-estimated parasitics of a database as SPEF, with the netlist that they annotate: ESTIMATE_ODB, ESTIMATE_SPEF, ESTIMATE_NETLIST
source flow/lib/kit.tcl
source flow/lib/reroute.tcl

read_db $::env(ESTIMATE_ODB)
read_corners slow
set_parasitic_estimates

# Before routing, the flow's drive trees name each net after the buffer that drives it (scan_enable_leaf_0),
# and a SPEF reader takes the net's inner node scan_enable_leaf_0:3 for pin 3 of that buffer and drops it.
# The nets are renamed apart here, so the netlist is written from this session too.
rename_nets_like_cells [ord::get_db_block]
write_verilog $::env(ESTIMATE_NETLIST)

# The top's long wires run on met3 and above, as the top-level flow estimates them.
if {[[ord::get_db_block] getName] eq "mpdtc"} {
  set_wire_rc -signal -layer met3
}

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
