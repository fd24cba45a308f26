# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------
# One view a session, chosen by VIEW; Liberty and SPEF are written for
# the corner in CORNER, with that corner's views alone in the session.

source flow/common.tcl

set view   $::env(VIEW)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set views  $build_dir/views
file mkdir $views

read_views $corner
read_db $build_dir/final.odb
set block [ord::get_db_block]

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views/$design.lef
    }

    sdc {
        # The committed constraints source the team's helpers, so each
        # mode is written out flat, with the clock tree's reference pins.
        set ::clock_tree_built 1
        foreach mode {func shift capture} {
            read_sdc -mode $mode constraints/$mode.sdc
            write_mode_sdc $mode $views/${design}_$mode.sdc
        }
    }

    liberty {
        # The model counts a port's driving cell into every arc, which
        # would give the top too much hold, so it is timed from the func
        # constraints without set_driving_cell.
        read_sdc $views/${design}_func_undriven.sdc
        source $platform_dir/setRC.tcl
        read_spef $views/${design}_$corner.spef
        write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
    }

    spef {
        extraction_rules $platform_dir/rcx_patterns.rules
        extract_parasitics
        write_spef $views/${design}_$corner.spef
    }

    pins {
        # Pins by edge, West and East from the top down, North and South
        # from the left, in the order in which they stand.
        set die [$block getDieArea]
        set edges {west {} east {} north {} south {}}
        foreach bterm [$block getBTerms] {
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                           south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
            set along [expr {$edge in {west east} ? -$y : $x}]
            set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
            dict lappend edges $edge [list $along [$bterm getName] $layer \
                [format %.3f [expr {double($x) / [$block getDefUnits]}]] \
                [format %.3f [expr {double($y) / [$block getDefUnits]}]]]
        }
        set channel [open $views/$design.pins w]
        puts $channel [format "%-6s %6s  %-24s %-5s %10s %10s" edge order pin layer "x (um)" "y (um)"]
        foreach edge {west north east south} {
            set order 0
            foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
                lassign $entry along name layer x y
                puts $channel [format "%-6s %6d  %-24s %-5s %10s %10s" $edge $order $name $layer $x $y]
                incr order
            }
        }
        close $channel
    }

    default {
        error "views: no view $view"
    }
}
puts "views: $view written for $design"
