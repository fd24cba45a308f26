# Gives one spare flop an SLVT master
set spare [[ord::get_db_block] findInst spare_ring_node_0_sdfh_0]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster SDFHx1_ASAP7_75t_SL]
