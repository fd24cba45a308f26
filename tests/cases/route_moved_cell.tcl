# ----------------------------------------------------------------------
# route_moved_cell.tcl
# Routed register moved off its wires
# ----------------------------------------------------------------------

set case_checks {router_drc}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 1080}] $y
        break
    }
}
