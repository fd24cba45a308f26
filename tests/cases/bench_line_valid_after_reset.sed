# ----------------------------------------------------------------------
# bench_line_valid_after_reset.sed
# ltx_valid cleared one clk_ltx edge late in reset
# ----------------------------------------------------------------------

s/ltx_valid <= 1'b0;/ltx_valid <= fetched;/
