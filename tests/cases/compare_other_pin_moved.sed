# ----------------------------------------------------------------------
# compare_other_pin_moved.sed
# D of result_valid moved onto another logic net
# ----------------------------------------------------------------------

/ \\u_control_registers\.result_valid\$_SDFF_PP0_ /,/;$/s/\.D([^)]*)/.D(_063306_)/
