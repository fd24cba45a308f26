# ----------------------------------------------------------------------
# route_open_supply.tcl
# Supply pin of one register taken off VDD
# ----------------------------------------------------------------------

set case_checks {supplies}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
