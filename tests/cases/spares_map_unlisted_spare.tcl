# ----------------------------------------------------------------------
# spares_map_unlisted_spare.tcl
# Spare driving a register without a row in the map
# ----------------------------------------------------------------------
# The AO22 is used as the map says, the NAND2 beside it without a row.

connect_spare spare_line_transmit_0_ao22_0 Y {u_line_transmit.fetched$_SDFF_PP0_} D
map_row u_case AO22x1_ASAP7_75t_R spare_line_transmit_0_ao22_0 {*}[spare_place spare_line_transmit_0_ao22_0] 0.00
connect_spare spare_line_transmit_0_nand2_0 Y {u_line_transmit.ltx_data[0]$_SDFF_PP0_} D
