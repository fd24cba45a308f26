# ----------------------------------------------------------------------
# compare_master_swapped.sed
# Register result_valid resized from SDFHx1 to SDFHx2
# ----------------------------------------------------------------------

s/^ SDFHx1_ASAP7_75t_R \(\\u_control_registers\.result_valid\$_SDFF_PP0_ \)/ SDFHx2_ASAP7_75t_R \1/
