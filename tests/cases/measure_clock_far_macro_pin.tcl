# ----------------------------------------------------------------------
# measure_clock_far_macro_pin.tcl
# Replay macro clock pin fed from the far core corner
# ----------------------------------------------------------------------
# A buffer is put between the clock pin of one replay macro and its net,
# and placed at the corner of the core farthest from the macro.

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set macro $inst
        break
    }
}
set pin  [$macro findITerm clk]
set net  [$pin getNet]
set box  [$macro getBBox]
set core [$block getCoreArea]
set x [expr {[$box xMin] - [$core xMin] > [$core xMax] - [$box xMax] ? [$core xMin] : [$core xMax] - 2000}]
set y [expr {[$box yMin] - [$core yMin] > [$core yMax] - [$box yMax] ? [$core yMin] : [$core yMax] - 2000}]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_func_far_0]
set far    [odb::dbNet_create $block case_func_far_net]
$pin disconnect
$pin connect $far
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $far
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
puts "case: [$macro getName]/clk fed by a buffer at ($x, $y)"
