# ----------------------------------------------------------------------
# spares_map_moved_spare.tcl
# Used spare 1.5 um off its map row's place
# ----------------------------------------------------------------------

connect_spare spare_line_transmit_0_ao22_0 Y {u_line_transmit.fetched$_SDFF_PP0_} D
lassign [spare_place spare_line_transmit_0_ao22_0] x y
map_row u_case AO22x1_ASAP7_75t_R spare_line_transmit_0_ao22_0 [expr {$x + 1.5}] $y 1.50
