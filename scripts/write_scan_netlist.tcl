# ----------------------------------------------------------------------
# write_scan_netlist.tcl
# Scan-stitched netlist from the placed database
# ----------------------------------------------------------------------
# SCAN_CASE names a script that edits the database first, for the cases
# under tests/cases.

read_db $::env(DFT_PLACED_DB)

proc scan_chain_register {chain position} {
    set chain_list [open $::env(DFT_CHAIN_LIST)]
    gets $chain_list
    set members {}
    while {[gets $chain_list line] >= 0} {
        lassign [split $line \t] number domain length register
        if {$number == $chain} {
            lappend members $register
        }
    }
    close $chain_list
    set inst [[ord::get_db_block] findInst [lindex $members $position]]
    if {$inst eq "NULL"} {
        error "scan: chain $chain has no register at position $position"
    }
    return $inst
}

if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    source $::env(SCAN_CASE)
}

file mkdir [file dirname $::env(DFT_NETLIST)]
# A routed database holds fill, which has no model and no function
write_verilog -remove_cells {FILLER*} $::env(DFT_NETLIST)
