# ----------------------------------------------------------------------
# write_netlist.tcl
# Logic netlist of a layout database
# ----------------------------------------------------------------------
# Reads NETLIST_DB and writes NETLIST_OUT. Masters without signal pins
# (taps, fill and decaps) are left out because they carry no logic and
# no library of the equivalence check defines them. NETLIST_EDIT names
# a case under tests/cases that changes the design first; the database
# file itself is never written.

foreach name {NETLIST_DB NETLIST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "write_netlist: $name is not set"
    }
}

read_db $::env(NETLIST_DB)

if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

# ----------------------------------------------------------------------
# Physical-only masters
# ----------------------------------------------------------------------

set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr left_out
    }
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_DB), $left_out physical cells left out"
