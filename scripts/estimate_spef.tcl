# Placement-estimated parasitics of a database as SPEF, for flat timing before routing: ESTIMATE_ODB, ESTIMATE_SPEF
source flow/lib/kit.tcl

read_db $::env(ESTIMATE_ODB)
read_corners slow
set_parasitic_estimates

# The top's long wires run on met3 and above, as the top-level flow estimates them.
if {[[ord::get_db_block] getName] eq "mpdtc"} {
  set_wire_rc -signal -layer met3
}

estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
