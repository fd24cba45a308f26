# ----------------------------------------------------------------------
# views_liberty_direction.sed
# Liberty models with ltx_valid turned into an input
# ----------------------------------------------------------------------

/pin("ltx_valid") {/,/direction/s/direction : output;/direction : input;/
