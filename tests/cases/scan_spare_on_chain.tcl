# ----------------------------------------------------------------------
# scan_spare_on_chain.tcl
# Spare flop stitched into chain 9 at link 41
# ----------------------------------------------------------------------
# A database without spares, such as release 1.0's, gets a flop of the
# spare's name, so the case breaks the chain on every release.

set block [ord::get_db_block]
set register [scan_chain_register 9 41]
set spare [$block findInst spare_ring_node_0_sdfh_0]
if {$spare eq "NULL"} {
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] spare_ring_node_0_sdfh_0]
}
$spare setDoNotTouch 0

set link [[$register findITerm SI] getNet]
set spare_out [odb::dbNet_create $block spare_ring_node_0_sdfh_0_out]
[$register findITerm SI] disconnect
[$register findITerm SI] connect $spare_out
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $link
[$spare findITerm QN] connect $spare_out
