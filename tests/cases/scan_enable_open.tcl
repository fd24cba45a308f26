# ----------------------------------------------------------------------
# scan_enable_open.tcl
# Scan enable of one register of chain 12 left open
# ----------------------------------------------------------------------
# The chain still traces, so only the flush finds this one.

[[scan_chain_register 12 100] findITerm SE] disconnect
