# ----------------------------------------------------------------------
# spares_map_open_input.tcl
# Used spare with one input left open
# ----------------------------------------------------------------------

connect_spare spare_line_transmit_0_ao22_0 Y {u_line_transmit.fetched$_SDFF_PP0_} D
map_row u_case AO22x1_ASAP7_75t_R spare_line_transmit_0_ao22_0 {*}[spare_place spare_line_transmit_0_ao22_0] 0.00
[[[ord::get_db_block] findInst spare_line_transmit_0_ao22_0] findITerm B2] disconnect
