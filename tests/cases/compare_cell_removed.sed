# ----------------------------------------------------------------------
# compare_cell_removed.sed
# Register result_valid taken out of the netlist
# ----------------------------------------------------------------------

/ \\u_control_registers\.result_valid\$_SDFF_PP0_ /,/;$/d
