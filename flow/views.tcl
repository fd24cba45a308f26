# ----------------------------------------------------------------------
# views.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------
# One view a session, chosen by VIEW. Liberty is written for the corner
# in CORNER, with that corner's views and sign-off's SPEF alone loaded.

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

    pins {
        # Pins by edge, West and East from the top down, North and South
        # from the left, in the order in which they stand. The supplies
        # are the straps over the whole block, listed as the top face.
        set port_clocks {
            clk_*      clock
            nrx_*      clk_nrx
            rst_nrx_n  clk_nrx
            ltx_*      clk_ltx
            rst_ltx_n  clk_ltx
            sib_*      clk_core
            rst_core_n clk_core
            ring_*     clk_ring
            rst_ring_n clk_ring
            scan_*     tclk
            test_mode  tclk
            tclk       clock
        }
        set die [$block getDieArea]
        set edges {west {} east {} north {} south {} top {}}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                           south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
            set clock -
            foreach {pattern port_clock} $port_clocks {
                if {[string match $pattern $name]} {
                    set clock $port_clock
                    break
                }
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                set edge top
                set clock supply
            } elseif {$clock eq "-"} {
                error "views: no clock for port $name"
            }
            set along [expr {$edge in {west east} ? -$y : $x}]
            set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
            dict lappend edges $edge [list $along $name $layer \
                [format %.3f [expr {double($x) / [$block getDefUnits]}]] \
                [format %.3f [expr {double($y) / [$block getDefUnits]}]] $clock]
        }
        set channel [open $views/$design.pins w]
        puts $channel [format "%-6s %6s  %-24s %-5s %10s %10s  %s" edge order pin layer "x (um)" "y (um)" clock]
        foreach edge {west north east south top} {
            set order 0
            foreach entry [lsort -integer -index 0 [dict get $edges $edge]] {
                lassign $entry along name layer x y clock
                puts $channel [format "%-6s %6d  %-24s %-5s %10s %10s  %s" $edge $order $name $layer $x $y $clock]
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
