# ----------------------------------------------------------------------
# route_macro_overlap.tcl
# Crossing macro moved onto its neighbour
# ----------------------------------------------------------------------

set case_checks {macros}
set crossing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend crossing $inst
    }
}
set moved [lindex $crossing 0]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $crossing 1] getLocation]
$moved setPlacementStatus LOCKED
