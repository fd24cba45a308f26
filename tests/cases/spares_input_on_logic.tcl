# Moves one spare input from its tie net onto a net of the logic
set spare [[ord::get_db_block] findInst spare_window_control_0_nand2_0]
set iterm [$spare findITerm A]
$spare setDoNotTouch 0
$iterm disconnect
$iterm connect [[[[ord::get_db_block] findInst {u_window_control.issued_valid$_SDFF_PP0_}] findITerm QN] getNet]
