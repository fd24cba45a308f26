# ----------------------------------------------------------------------
# reference.tcl
# Release 1.0's synthesized netlist as a database, and back
# ----------------------------------------------------------------------
# REFERENCE_STEP read turns REFERENCE_NETLIST into REFERENCE_DB, on which
# flow/eco1/netlist.tcl makes the same change as on the layout; write
# turns the changed database back into REFERENCE_NETLIST.

source flow/common.tcl

read_views SS
if {$::env(REFERENCE_STEP) eq "read"} {
    read_verilog $::env(REFERENCE_NETLIST)
    link_design $design
    write_db $::env(REFERENCE_DB)
} else {
    read_db $::env(REFERENCE_DB)
    write_verilog $::env(REFERENCE_NETLIST)
}
