# ----------------------------------------------------------------------
# spares_map_unknown_spare.tcl
# Map row naming a spare that does not exist
# ----------------------------------------------------------------------

map_row u_case AO22x1_ASAP7_75t_R spare_line_transmit_99_ao22_0 90.00 60.00 1.00
