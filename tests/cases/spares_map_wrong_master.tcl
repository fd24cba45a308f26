# ----------------------------------------------------------------------
# spares_map_wrong_master.tcl
# Used AO22 spare listed under an AOI21 master
# ----------------------------------------------------------------------

connect_spare spare_line_transmit_0_ao22_0 Y {u_line_transmit.fetched$_SDFF_PP0_} D
map_row u_case AOI21x1_ASAP7_75t_R spare_line_transmit_0_ao22_0 {*}[spare_place spare_line_transmit_0_ao22_0] 0.00
