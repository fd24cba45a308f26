# ----------------------------------------------------------------------
# route_unrouted_net.tcl
# Wires of one signal net taken away
# ----------------------------------------------------------------------

set case_checks {routed}
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getITermCount] >= 2 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}
