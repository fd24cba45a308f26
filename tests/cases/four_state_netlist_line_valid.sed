# ----------------------------------------------------------------------
# four_state_netlist_line_valid.sed
# Register of ltx_valid left with its data input open
# ----------------------------------------------------------------------

/\\u_line_transmit\.ltx_valid\$_SDFF_PP0_ /,/);/s/\.D([^)]*)/.D()/
