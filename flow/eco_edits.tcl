# ----------------------------------------------------------------------
# eco_edits.tcl
# Cell places and routing of the changed nets
# ----------------------------------------------------------------------

proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Every net on a cell that is new, resized or moved since the places in
# original loses its wires, and the router joins them again within the
# standing routes. The messages start with the stage's name.
proc route_edits {original reports stage} {
    global filler_masters
    set block [ord::get_db_block]
    detailed_placement
    global_route -end_incremental

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $original $name] && [dict get $original $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$stage: [dict size $touched] nets routed again"

    detailed_route -output_drc $reports/drc.rpt -verbose 1
    set channel [open $reports/drc.rpt]
    puts "$stage: [regexp -all -line {^\s*violation type} [read $channel]] router violations left"
    close $channel
    filler_placement $filler_masters
    global_connect
    check_placement
}
