# ----------------------------------------------------------------------
# compare_netlist_truncated.sed
# Netlist cut off inside the register result_valid
# ----------------------------------------------------------------------
# Nothing is compared, so the comparison must fail for want of a netlist.

/ \\u_control_registers\.result_valid\$_SDFF_PP0_ /,$d
