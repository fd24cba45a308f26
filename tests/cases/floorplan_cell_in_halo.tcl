# ----------------------------------------------------------------------
# floorplan_cell_in_halo.tcl
# Standard cell moved next to a replay macro, inside its halo
# ----------------------------------------------------------------------

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst isBlock] && [string match *g_slice* [$inst getName]]} {
        set box [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {![$inst isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
        break
    }
}
