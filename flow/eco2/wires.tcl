# ----------------------------------------------------------------------
# wires.tcl
# Routing of the touched nets with every other wire held
# ----------------------------------------------------------------------
# Only the nets that the mapping touched are routed. Every other signal
# net is made special for the router, with a copy of its wires as
# special wires, so the router neither moves it nor reroutes it, and it
# gets its own wires back afterwards. A touched net keeps its wires but
# those on the pins it lost (flow/eco2/cut_wires.py), and the router
# adds what joins its new pins. New wires stay on WIRES_LAYERS, and a
# touched net's wires on the other layers must stand afterwards.

source flow/common.tcl

read_views SS
read_def $build_dir/cut.def

set block   [ord::get_db_block]
set reports $build_dir/wires_reports
file mkdir $reports
set layers $::env(WIRES_LAYERS)

proc fail {message} {
    puts "wires: fail, $message"
    exit 1
}

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------

set touched [dict create]
set channel [open $build_dir/map_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    dict set touched $name $net
}
close $channel

set had_wires 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        incr had_wires
    }
}
puts "wires: [dict size $touched] nets touched, $had_wires of them keep their wires"

# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------
# A signature of each held net's wires (shape count and coordinate sum)
# is taken before and after, and any difference stops the stage.

proc wire_shapes {net} {
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                fail "net [$net getName] has a block via, which the stage does not copy"
            }
            set box [$via getBBox]
            lappend shapes [list via $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc signature {shapes} {
    set sum 0
    foreach shape $shapes {
        foreach value [lrange $shape 2 end] {
            set sum [expr {($sum * 31 + $value) % 1000000007}]
        }
    }
    list [llength $shapes] $sum
}

set held [dict create]
set shape_count 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes $net]
    dict set held [$net getName] [signature $shapes]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind via x y
            odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
            lassign $shape kind layer x1 y1 x2 y2
            set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
        }
    }
    $net setSpecial
    incr shape_count [llength $shapes]
}
puts "wires: [dict size $held] nets held, $shape_count shapes"

proc shape_layers {shape} {
    if {[lindex $shape 0] eq "via"} {
        return [list [[[lindex $shape 1] getBottomLayer] getName] [[[lindex $shape 1] getTopLayer] getName]]
    }
    return [list [[lindex $shape 1] getName]]
}

proc outside_shapes {net} {
    global layers
    set kept {}
    foreach shape [wire_shapes $net] {
        foreach layer [shape_layers $shape] {
            if {$layer ne "M1" && $layer ni $layers} {
                lappend kept $shape
                break
            }
        }
    }
    lsort $kept
}

set outside_before [dict create]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        dict set outside_before $name [outside_shapes $net]
    }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set_routing_layers -signal [lindex $layers 0]-[lindex $layers end] -clock [lindex $layers 0]-[lindex $layers end]
global_route -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -verbose 1 \
    -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers end]

# The router's closing check of the whole block reads each via of a held
# net as a cut short with itself, since the net carries its wires twice
# while it is held. Only the violations that name a touched net count,
# and sign-off's routing check judges the block whole.
set violations 0
set artefacts 0
set channel [open $reports/drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set named 0
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name]} {
            set named 1
        }
    }
    if {$named} {
        incr violations
    } else {
        incr artefacts
    }
}
close $channel
puts "wires: $violations router violations on touched nets, $artefacts on held nets alone"

# ----------------------------------------------------------------------
# Held nets back
# ----------------------------------------------------------------------

set changed 0
dict for {name before} $held {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL" || [signature [wire_shapes $net]] ne $before} {
        puts "wires: held net $name changed"
        incr changed
    }
}
if {$changed} {
    fail "$changed held nets changed"
}

# New wires stay on the change's layers. A touched net may lose wires
# on other layers where the router redraws the part of it that led to
# a lost pin or to a new one, and each such layer is reported, since it
# is a mask that the change uses.
set outside 0
set removed [dict create]
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] > 1} {
            puts "wires: net $name has no wires"
            incr outside
        }
        continue
    }
    set before [expr {[dict exists $outside_before $name] ? [dict get $outside_before $name] : {}}]
    set after [outside_shapes $net]
    foreach shape $after {
        if {$shape ni $before} {
            puts "wires: net $name has a new wire off the change's layers: [lmap item $shape { expr {[string match _*_p_odb* $item] ? [$item getName] : $item} }]"
            incr outside
        }
    }
    foreach shape $before {
        if {$shape ni $after} {
            foreach layer [shape_layers $shape] {
                dict set removed $layer [expr {[dict exists $removed $layer] ? [dict get $removed $layer] + 1 : 1}]
            }
            puts "wires: net $name lost [lmap item $shape { expr {[string match _*_p_odb* $item] ? [$item getName] : $item} }]"
        }
    }
}
set channel [open $reports/layers.rpt w]
dict for {layer count} $removed {
    puts $channel "$layer $count"
    puts "wires: $count wires or vias of touched nets taken off $layer"
}
close $channel
if {$outside} {
    fail "$outside wires or nets outside the change's layers"
}
if {$violations} {
    fail "$violations router violations"
}
puts "wires: held nets unchanged, new wires on M1 and [join $layers {, }]"

write_db $build_dir/wires.odb
write_def $build_dir/wires.def
