# ----------------------------------------------------------------------
# spares_map_driven_net.tcl
# Used spare output joined onto a driven logic net
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set spare [$block findInst spare_line_transmit_0_ao22_0]
set register [$block findInst {u_line_transmit.fetched$_SDFF_PP0_}]
$spare setDoNotTouch 0
[$spare findITerm Y] connect [[$register findITerm D] getNet]
map_row u_case AO22x1_ASAP7_75t_R spare_line_transmit_0_ao22_0 {*}[spare_place spare_line_transmit_0_ao22_0] 0.00
