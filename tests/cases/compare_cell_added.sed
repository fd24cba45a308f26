# ----------------------------------------------------------------------
# compare_cell_added.sed
# Buffer added on the old D net of result_value[0]
# ----------------------------------------------------------------------

/^endmodule$/i\
 BUFx2_ASAP7_75t_R eco2_extra_buffer (.A(_063306_));
