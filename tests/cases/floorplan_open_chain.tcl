# ----------------------------------------------------------------------
# floorplan_open_chain.tcl
# Scan chain 5 cut off from its scan_out
# ----------------------------------------------------------------------

[[ord::get_db_block] findBTerm {scan_out[5]}] disconnect
