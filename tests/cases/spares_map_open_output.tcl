# ----------------------------------------------------------------------
# spares_map_open_output.tcl
# Used spare whose output drives nothing
# ----------------------------------------------------------------------

map_row u_case AO22x1_ASAP7_75t_R spare_line_transmit_0_ao22_0 {*}[spare_place spare_line_transmit_0_ao22_0] 0.00
