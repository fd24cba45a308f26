# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design and flow settings against the floorplan targets
# ----------------------------------------------------------------------
# Prints one line a target and exits 1 if any fails. CHECK_CASE names a
# script that edits the design or the settings first, for the cases
# under tests/cases.

source flow/common.tcl
source flow/scan.tcl

set settings_file flow/floorplan_settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    set settings_file $::env(FLOORPLAN_SETTINGS)
}
source $settings_file

read_views SS
read_db $build_dir/place.odb

set block [ord::get_db_block]
set units [$block getDefUnits]
set failures 0

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

proc verdict {target problems {detail ""}} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "check: fail $target: [llength $problems] problems, such as [lrange $problems 0 2]"
    } else {
        puts "check: pass $target $detail"
    }
}

proc um {value} {
    expr {double($value) / $::units}
}

# ----------------------------------------------------------------------
# Settings of the flow
# ----------------------------------------------------------------------

set problems {}
if {![regexp {^M(\d)-M(\d)$} $signal_layers -> lowest highest] || $lowest < 1 || $highest > 7} {
    lappend problems "signal layers $signal_layers"
}
if {[$block getMaxRoutingLayer] > 7} {
    lappend problems "database routes signals up to level [$block getMaxRoutingLayer]"
}
# The specification starts at 66%. A derivative that sets a die area
# limit instead is held to that limit below.
if {![info exists die_area_limit] && abs($target_utilization - 0.66) > 0.001} {
    lappend problems "target utilization $target_utilization"
}
if {$aspect_ratio > $aspect_limit || $aspect_limit > 1.5} {
    lappend problems "aspect $aspect_ratio, limit $aspect_limit"
}
if {$scan_chain_count != 32} {
    lappend problems "$scan_chain_count scan chains"
}
verdict settings $problems "(signals $signal_layers, utilization $target_utilization, aspect $aspect_ratio)"

# ----------------------------------------------------------------------
# Outline and utilization at the floorplan
# ----------------------------------------------------------------------
# Cells that placement added carry the names of their step (place_*,
# scan_out_invert_*), so the floorplan's share leaves them out.

set core [$block getCoreArea]
set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_height / $core_width}]
set used 0.0
set added 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^(place_|scan_out_invert_)} [$inst getName]]} {
        set added [expr {$added + $area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set utilization [expr {$used / ($core_width * $core_height)}]
set problems {}
if {$aspect > 1.5} {
    lappend problems "aspect [format %.3f $aspect]"
}
if {abs($utilization - $target_utilization) > 0.01} {
    lappend problems "utilization [format %.2f%% [expr {100 * $utilization}]]"
}
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {[info exists die_area_limit] && $die_area > $die_area_limit} {
    lappend problems "die area [format %.0f $die_area] um2"
}
verdict outline $problems [format "(die %.0f um2, core %.1f x %.1f um, aspect %.2f, %.2f%% at the floorplan, %.2f%% placed)" \
    $die_area $core_width $core_height $aspect [expr {100 * $utilization}] [expr {100 * ($used + $added) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------

set middle_y [expr {[um [$core yMin]] + $core_height / 2}]
set middle_x [expr {[um [$core xMin]] + $core_width / 2}]
set problems {}
set field_left  1e9
set field_right -1e9
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq $replay_master} {
        regexp {g_group\D*(\d+)\D+g_slice\D*(\d+)} $name -> group slice
        set upper  [expr {$slice < 2}]
        set wanted [lindex {{R0 MY} {MX R180}} $upper [expr {$group < 2}]]
        if {[$inst getOrient] ne $wanted} {
            lappend problems "$name is [$inst getOrient], not $wanted"
        }
        if {$upper != ([um [$box yMin]] > $middle_y)} {
            lappend problems "$name is on the wrong side of the spine"
        }
        set edge($group,$slice) [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        set field_left  [expr {min($field_left, [um [$box xMin]])}]
        set field_right [expr {max($field_right, [um [$box xMax]])}]
    }
}
foreach slice {0 1 2 3} {
    set channel [expr {[lindex $edge(2,$slice) 0] - [lindex $edge(1,$slice) 1]}]
    if {$channel < $slice_channel - 0.1} {
        lappend problems "slice $slice channel [format %.2f $channel] um"
    }
}
set spine [expr {[lindex $edge(0,1) 2] - [lindex $edge(0,2) 3]}]
if {$spine < $spine_height - 0.1} {
    lappend problems "spine [format %.2f $spine] um"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $crossing_master} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    regexp {(ingress|line)_fifo.*g_slice\D*(\d+)} $name -> side slice
    set wanted [expr {$slice % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
        lappend problems "$name is [$inst getOrient], not $wanted"
    }
    if {($side eq "ingress") != ([um [$box xMax]] < $field_left)} {
        lappend problems "$name is not in its band"
    }
    if {($slice < 8) != ([um [$box yMin]] > $middle_y)} {
        lappend problems "$name is in the wrong half"
    }
}
verdict macros $problems "(replay field [format %.1f [expr {$field_right - $field_left}]] um wide, spine [format %.1f $spine] um)"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------
# No standard cell within a macro's halo.

set halos {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        set margin [expr {int(($macro_halo - 0.01) * $units)}]
        lappend halos [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set problems {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo macro left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            lappend problems "[$inst getName] in the halo of $macro"
        }
    }
}
verdict keepouts $problems "([llength $halos] macro halos of $macro_halo um clear)"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set die [$block getDieArea]
set problems {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin  [lindex [$bterm getBPins] 0]
    set box  [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side south
    }
    switch -regexp $name {
        {^(nrx_|clk_nrx|rst_nrx_n)} { set wanted west }
        {^(ltx_|clk_ltx|rst_ltx_n)} { set wanted east }
        {^(sib_|clk_core|rst_core_n)} { set wanted north }
        default { set wanted south }
    }
    if {$side ne $wanted} {
        lappend problems "$name on the $side side"
    }
    if {$layer ni [set ${wanted}_layers]} {
        lappend problems "$name on $layer"
    }
    if {[regexp {^(nrx|ltx)_data\[(\d+)\]$} $name -> bus bit]} {
        set place($bus,$bit) [um $y]
        if {($bit < 512) != ([um $y] > $middle_y)} {
            lappend problems "$name in the wrong half"
        }
    }
}
foreach bus {nrx ltx} {
    for {set bit 1} {$bit < 1024} {incr bit} {
        if {$place($bus,$bit) >= $place($bus,[expr {$bit - 1}])} {
            lappend problems "${bus}_data\[$bit\] out of order"
        }
    }
}
verdict pins $problems "([llength [$block getBTerms]] pins)"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# Each chain is followed from its scan_in through SI and QN to its
# scan_out, across port buffers and any buffers or inverters that repair
# put on the way, and must hold registers of one clock domain only.

# The SI pin or scan_out port that a net leads to, and the inversions on
# the way.
proc scan_successor {net} {
    set front [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set later {}
        foreach entry $front {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port $bterm $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [list register $inst $inversions]
                }
                if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set output [[$inst getFirstOutput] getNet]
                    if {$output ne "NULL"} {
                        lappend later [list $output [expr {$inversions + [regexp {INV} $master]}]]
                    }
                }
            }
        }
        set front $later
    }
    return [list none "" 0]
}

set problems {}
set visited 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domains {}
    set length 0
    set inversions 0
    while {$length < 100000} {
        lassign [scan_successor $net] kind found flips
        incr inversions $flips
        if {$kind ne "register"} break
        set domain [scan_domain $found]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        incr length
        incr inversions
        set net [[$found findITerm QN] getNet]
    }
    incr visited $length
    if {$kind ne "port" || [$found getName] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $domains] != 1} {
        lappend problems "chain $chain spans domains {$domains}"
    }
    if {$inversions % 2} {
        lappend problems "chain $chain inverts"
    }
}
set scanned 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scanned
    }
}
if {$visited != $scanned} {
    lappend problems "$visited registers on the chains, $scanned scan registers"
}
verdict chains $problems "($scan_chain_count chains, $visited registers)"

if {$failures} {
    puts "check: $failures targets failed"
    exit 1
}
puts "check: all targets met"
