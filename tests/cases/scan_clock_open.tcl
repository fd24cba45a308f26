# ----------------------------------------------------------------------
# scan_clock_open.tcl
# Clock of one register of chain 30 left open
# ----------------------------------------------------------------------
# The chain still traces, so only the flush finds this one.

[[scan_chain_register 30 300] findITerm CLK] disconnect
