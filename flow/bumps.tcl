# ----------------------------------------------------------------------
# bumps.tcl
# Supply feed points under the bump pads
# ----------------------------------------------------------------------
# The block is fed by the chip's bump array. Each rail has a bump every
# 50 um in x and y, the VSS array offset by half a pitch both ways, and
# each bump's 16 um pad covers a few M9 straps of its rail. The feed is
# a point on each such strap at the pad's middle and near both of its
# edges, written as the power sources of the sign-off configuration.
#
# The pitch stays at 50 um, the coarser of the usual flip-chip figures.
# What drop is left lies in the rows and the mesh below M8, which a
# denser array of bumps would not reach.

source flow/common.tcl

read_views SS
read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [$block getDefUnits]

set bump_pitch   50.0
set pad_size     16.0
set edge_margin  [expr {$pad_size / 2}]
set point_offset 6.0
set offsets(VDD) {0.0 0.0}
set offsets(VSS) [list [expr {$bump_pitch / 2}] [expr {$bump_pitch / 2}]]

# ----------------------------------------------------------------------
# M9 straps by rail
# ----------------------------------------------------------------------

foreach name {VDD VSS} {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($name) [list [expr {double([$box xMin] + [$box xMax]) / 2 / $units}] \
                [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
        }
    }
    if {![llength $straps($name)]} {
        error "bumps: $name has no M9 straps"
    }
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

set channel [open $build_dir/power_sources.toml w]
puts $channel "\[power\]"
foreach name {VDD VSS} {
    lassign $offsets($name) offset_x offset_y
    set points {}
    set bumps 0
    for {set x [expr {$edge_margin + $offset_x}]} {$x <= $die_width - $edge_margin} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$edge_margin + $offset_y}]} {$y <= $die_height - $edge_margin} {set y [expr {$y + $bump_pitch}]} {
            set covered 0
            foreach strap $straps($name) {
                lassign $strap strap_x low high
                if {abs($strap_x - $x) > $pad_size / 2} continue
                foreach along [list [expr {$y - $point_offset}] $y [expr {$y + $point_offset}]] {
                    if {$along < $low || $along > $high} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $along]
                    set covered 1
                }
            }
            incr bumps $covered
        }
    }
    puts $channel "sources.$name = \[\n    [join $points ",\n    "],\n\]"
    puts "bumps: $name fed at $bumps bumps, [llength $points] points"
}
close $channel
