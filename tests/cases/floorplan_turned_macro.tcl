# ----------------------------------------------------------------------
# floorplan_turned_macro.tcl
# Upper replay macro left unmirrored in X
# ----------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {g_group\D*0\D+g_slice\D*0} [$inst getName]] && [$inst isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}
