# ----------------------------------------------------------------------
# measure_hold_unknown_mode.tcl
# Hold cell named with a mode outside the convention
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core   [$block getCoreArea]
set cell   [odb::dbInst_create $block $master hold_test_macro_0]
$cell setLocation [$core xMin] [$core yMin]
$cell setPlacementStatus PLACED
