# ----------------------------------------------------------------------
# floorplan_settings.tcl
# Outline and field settings of the compact derivative
# ----------------------------------------------------------------------
# Lengths are in um. The derivative keeps release 1.0's masters, pin
# layers and field topology, and changes the sizes below.

source flow/floorplan_settings.tcl

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The die is held under its area limit. The core's height is set by the
# field and the North strip, so the aspect ratio below only has to stay
# under it.

set die_area_limit     90000.0
set target_utilization 0.755
set aspect_ratio       1.40

# ----------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------
# The field stands on the South core edge. window_control and the North
# port registers take the strip above it, under the North pins, and the
# spine keeps the bank address registers and the scheduler's last stage.
# The strip is a little under 8 um so that the rows, rounded to whole
# rows, still hold the field.

set spine_height 12.0
set field_margin 0.0
set north_strip  7.9

# Both crossings stand 5 um off the field. The line columns leave the
# rest of the East band for the output registers.
set ingress_field_gap 5.0
set line_edge_gap     9.0

# Standard cells come within 1 um of a macro. Release 1.0's 2 um halos
# and the pin gaps took 13,500 um2, 15% of this core, and left the
# placer 22,000 um2 for 13,800 um2 of cells (62.7%); at 1 um it has
# 26,100 um2 (52.8%), and the pin gaps hold rows for macro clock buffers.
set macro_halo 1.0

# ----------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------
# Fractions of the core's width and height. The core mux stands in the
# spine under the middle of its sinks, which the transmit side pulls East
# to 0.73 of the width. The nrx and ltx muxes stand in the channels of
# their crossing columns, and the ring mux under the South pins.

set clock_root_places {
    core 0.720 0.489
    nrx  0.087 0.500
    ltx  0.904 0.500
    ring 0.500 0.010
}
