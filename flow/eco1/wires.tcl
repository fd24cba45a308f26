# ----------------------------------------------------------------------
# wires.tcl
# Routing of the nets that the change touched
# ----------------------------------------------------------------------

source flow/common.tcl

read_views SS
read_db $build_dir/cells.odb

set block   [ord::get_db_block]
set reports $build_dir/wires_reports
file mkdir $reports

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------
# The nets whose pins the netlist stage changed, and every net on a new
# cell, lose their wires. All other wires stay as they are.

set touched [dict create]
set channel [open $build_dir/netlist_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set touched $name 1
}
close $channel
foreach inst [$block getInsts] {
    if {![regexp {^(eco|spare)_} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}

set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "wires: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "wires: [dict size $touched] nets touched, $rerouted of them had wires"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------
# Fresh guides for every net, with release 1.0's layers and adjustment,
# then the detailed router joins the touched nets within the standing
# routes.

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1
set channel [open $reports/drc.rpt]
puts "wires: [regexp -all -line {^\s*violation type} [read $channel]] router violations left"
close $channel

filler_placement $filler_masters
global_connect
check_placement

write_db $build_dir/wires.odb
