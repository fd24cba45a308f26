# ----------------------------------------------------------------------
# scan_open_link.tcl
# Chain 5 cut open at its 200th register
# ----------------------------------------------------------------------

[[scan_chain_register 5 199] findITerm SI] disconnect
