# ----------------------------------------------------------------------
# route_macros_above_pending.tcl
# Three macro overlaps against a row allowing two
# ----------------------------------------------------------------------

set case_checks {macros}
set pending [list [list ${key_prefix}route_macros 2]]
set crossing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend crossing $inst
    }
}
foreach {moved neighbour} [lrange $crossing 0 5] {
    $moved setPlacementStatus PLACED
    $moved setLocation {*}[$neighbour getLocation]
    $moved setPlacementStatus LOCKED
}
