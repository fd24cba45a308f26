# ----------------------------------------------------------------------
# map.tcl
# Gates of a metal-only change mapped onto spare cells
# ----------------------------------------------------------------------
# The change is a gate netlist (ECO2_GATES) with a table of the nets and
# pins that its ports join (ECO2_PORTS). MAP_TARGET spares takes for each
# gate the nearest free spare of its master, in the unit region of the
# logic it joins and within ECO2_REACH um. MAP_TARGET cells adds each gate
# as a new cell instead, for a netlist without spares (the reference of
# sign-off's equiv check). An input tied to 1'b0 stays on the spare's tie
# net, or takes a TIELO of its own in cells mode.

source flow/common.tcl

read_views SS
read_db $::env(MAP_START)

set block  [ord::get_db_block]
set db     [ord::get_db]
set target $::env(MAP_TARGET)
set reach  [expr {[info exists ::env(ECO2_REACH)] ? $::env(ECO2_REACH) : 40.0}]
set units_per_um [$block getDefUnits]
set prefix eco2

# Layers the change may rewire: a spare whose tie net has wires above
# them is not taken, so that its tie can be cut within the change's masks.
set change_layers [expr {[info exists ::env(ECO2_LAYERS)] ? $::env(ECO2_LAYERS) : {M1 M2 M3 M4 M5}}]

proc fail {message} {
    puts "map: fail, $message"
    exit 1
}

# ----------------------------------------------------------------------
# Gate netlist
# ----------------------------------------------------------------------

set channel [open $::env(ECO2_GATES)]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text
set gates {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*)\)$} $statement -> master name body]} continue
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] {
        lappend pins $pin $net
    }
    if {[$db findMaster $master] eq "NULL"} {
        fail "gate $name has an unknown master $master"
    }
    lappend gates $name [list $master $pins]
}
if {[llength $gates] == 0} {
    fail "no gates in $::env(ECO2_GATES)"
}

# Nets that the gates drive
set outputs [dict create]
foreach {name gate} $gates {
    lassign $gate master pins
    foreach {pin net} $pins {
        set mterm [[$db findMaster $master] findMTerm $pin]
        if {$mterm eq "NULL"} {
            fail "gate $name: $master has no pin $pin"
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set outputs $net $name
        }
    }
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
# inputs: port -> start net; outputs: port -> list of start pins to move

set port_nets [dict create]
set moved_pins [dict create]
set channel [open $::env(ECO2_PORTS)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    lassign $line port kind object
    if {$kind eq "net"} {
        set net [$block findNet $object]
        if {$net eq "NULL"} {
            fail "port $port names net $object, which the database does not have"
        }
        dict set port_nets $port $net
    } elseif {$kind eq "pin" && [regexp {^(.*)/(\w+)$} $object -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            fail "port $port names pin $object, which the database does not have"
        }
        set iterm [$inst findITerm $pin_name]
        if {![dict exists $outputs $port]} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail "pin $object of port $port is on no net"
            }
            dict set port_nets $port $net
        } else {
            dict lappend moved_pins $port $iterm
        }
    } else {
        fail "cannot read the port line '$line'"
    }
}
close $channel

foreach {name gate} $gates {
    lassign $gate master pins
    foreach {pin net} $pins {
        if {$net eq "1'b0" || [dict exists $port_nets $net] || [dict exists $outputs $net]} continue
        fail "gate $name pin $pin reads $net, which no port or gate drives"
    }
}
foreach port [dict keys $moved_pins] {
    if {![dict exists $outputs $port]} {
        fail "output port $port is driven by no gate"
    }
}

# New nets for the gates' outputs
set new_nets [dict create]
foreach net [dict keys $outputs] {
    regsub -all {\W+} $net _ plain
    set plain [string trim $plain _]
    dict set new_nets $net [odb::dbNet_create $block ${prefix}_$plain]
}

proc gate_net {net} {
    global port_nets new_nets
    if {[dict exists $port_nets $net]} {
        return [dict get $port_nets $net]
    }
    return [dict get $new_nets $net]
}

# ----------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------

set unit_patterns {
    window_control  {^u_window_control\.}
    replay_buffer   {^u_replay_buffer\.}
    ring_node       {^u_(ring_node|control_registers)\.}
    native_receive  {^u_native_receive\.}
    extended_framer {^u_extended_framer\.}
    line_gearbox    {^u_line_gearbox\.}
    line_transmit   {^u_line_transmit\.}
}

proc unit_of {inst_name} {
    global unit_patterns
    foreach {unit pattern} $unit_patterns {
        if {[regexp $pattern $inst_name]} {
            return $unit
        }
    }
    return ""
}

# A cell of synthesis has no unit in its name: it takes the unit of the
# nearest named cell through its nets, found breadth first.
proc unit_near {inst} {
    set unit [unit_of [$inst getName]]
    set frontier [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set depth 0} {$unit eq "" && $depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 64} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $seen [$neighbour getName]]} continue
                    dict set seen [$neighbour getName] 1
                    set found [unit_of [$neighbour getName]]
                    if {$found ne "" && $unit eq ""} {
                        set unit $found
                    }
                    lappend next $neighbour
                }
            }
        }
        set frontier $next
    }
    return $unit
}

proc location_um {inst} {
    global units_per_um
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_um}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_um}]
}

# Start-database pins that a gate joins: the drivers of its input nets
# and the pins that its output takes
proc start_points {name} {
    global gates port_nets moved_pins
    lassign [dict get $gates $name] master pins
    set points {}
    foreach {pin net} $pins {
        if {[dict exists $port_nets $net]} {
            foreach iterm [[dict get $port_nets $net] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend points [$iterm getInst]
                }
            }
        }
        if {[dict exists $moved_pins $net]} {
            foreach iterm [dict get $moved_pins $net] {
                lappend points [$iterm getInst]
            }
        }
    }
    return $points
}

# ----------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------
# A spare is free while every input is on its cluster's tie net and its
# output drives nothing.

proc tie_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [[$shape getVia] getTechVia]}]
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                dict set layers [$layer getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

set free [dict create]
set cluster_layers [dict create]
if {$target eq "spares"} {
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\w+?)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> unit cluster kind index]} continue
        if {$kind eq "tielo"} continue
        set tie [$block findNet spare_${unit}_${cluster}_tie]
        if {$tie eq "NULL"} {
            fail "spare [$inst getName] has no tie net"
        }
        set is_free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
                set is_free 0
            }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set is_free 0
            }
        }
        if {!$is_free} continue
        if {![dict exists $cluster_layers $tie]} {
            dict set cluster_layers $tie [tie_layers $tie]
        }
        set above [lmap layer [dict get $cluster_layers $tie] { expr {$layer in $change_layers ? [continue] : $layer} }]
        if {[llength $above]} continue
        dict lappend free "$unit [[$inst getMaster] getName]" $inst
    }
}

# ----------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------
# A gate whose output takes start pins stands at the middle of those
# pins, and a gate that reads start nets at the middle of their drivers
# and of the gates already mapped on its nets. A gate that joins only
# other gates stands at the middle of those, and takes their region.

set placed [dict create]
set regions [dict create]
set cuts {}
set map_rows {}
set touched [dict create]

proc gate_neighbours {name} {
    global gates
    lassign [dict get $gates $name] master pins
    set nets [lmap {pin net} $pins { set net }]
    set neighbours {}
    foreach {other gate} $gates {
        if {$other eq $name} continue
        lassign $gate other_master other_pins
        foreach {pin net} $other_pins {
            if {$net ne "1'b0" && $net in $nets} {
                lappend neighbours $other
                break
            }
        }
    }
    return $neighbours
}

proc nearest_free {unit master x y {take 1}} {
    global free reach
    set best ""
    set best_distance 1e9
    set key "$unit $master"
    if {![dict exists $free $key]} {
        return ""
    }
    foreach inst [dict get $free $key] {
        lassign [location_um $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best_distance > $reach} {
        return ""
    }
    if {!$take} {
        return [list $best $best_distance]
    }
    dict set free $key [lsearch -all -inline -not -exact [dict get $free $key] $best]
    return [list $best $best_distance]
}

# Gates that take start pins come first, then gates that read start
# nets, then the rest. Within a group the gate nearest to a free spare
# is mapped first, so that no gate takes a spare that another needs more.

proc gate_tier {name} {
    global gates moved_pins
    lassign [dict get $gates $name] master pins
    foreach {pin net} $pins {
        if {[dict exists $moved_pins $net]} {
            return 0
        }
    }
    expr {[llength [start_points $name]] ? 1 : 2}
}

proc gate_target {name} {
    global placed regions gates moved_pins
    set starts [start_points $name]
    lassign [dict get $gates $name] master pins
    foreach {pin net} $pins {
        if {[dict exists $moved_pins $net]} {
            set starts [lmap iterm [dict get $moved_pins $net] { $iterm getInst }]
        }
    }
    set points [lmap inst $starts { location_um $inst }]
    set units [lmap inst $starts { unit_near $inst }]
    foreach other [gate_neighbours $name] {
        if {[dict exists $placed $other]} {
            lappend points [dict get $placed $other]
            lappend units [dict get $regions $other]
        }
    }
    if {[llength $points] == 0} {
        return ""
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set unit [lindex [lsort [lmap unit $units { expr {$unit eq "" ? [continue] : $unit} }]] 0]
    if {$unit eq ""} {
        fail "gate $name joins no logic of a unit region"
    }
    list $x $y $unit
}

set pending [dict keys $gates]
while {[llength $pending]} {
    set tier [tcl::mathfunc::min {*}[lmap name $pending { gate_tier $name }]]
    set choice ""
    set choice_distance 1e9
    foreach name $pending {
        if {[gate_tier $name] != $tier} continue
        set where [gate_target $name]
        if {$where eq ""} continue
        lassign $where x y unit
        lassign [dict get $gates $name] master pins
        set distance 0.0
        if {$target eq "spares"} {
            set found [nearest_free $unit $master $x $y 0]
            if {$found eq ""} {
                fail [format "no free %s spare of region %s within %.0f um of (%.1f, %.1f) for gate %s" \
                          $master $unit $reach $x $y $name]
            }
            set distance [lindex $found 1]
        }
        if {$distance < $choice_distance} {
            set choice $name
            set choice_distance $distance
        }
    }
    if {$choice eq ""} {
        fail "gates [join $pending {, }] join nothing that is placed"
    }
    set name $choice
    lassign [gate_target $name] x y unit
    lassign [dict get $gates $name] master pins
    if {$target eq "spares"} {
        lassign [nearest_free $unit $master $x $y] inst distance
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
        set distance 0.0
    }
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$net eq "1'b0"} {
            if {$target eq "cells"} {
                set tie_cell [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_${name}_tielo_$pin]
                set tie_net [odb::dbNet_create $block ${prefix}_${name}_tie_$pin]
                [$tie_cell findITerm L] connect $tie_net
                $iterm connect $tie_net
            }
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
            lappend cuts [list [[$iterm getNet] getName] [$inst getName] $pin]
            $iterm disconnect
        }
        $iterm connect [gate_net $net]
        dict set touched [[gate_net $net] getName] 1
    }
    if {$target eq "spares"} {
        $inst setDoNotTouch 1
    }
    dict set placed $name [expr {$target eq "spares" ? [location_um $inst] : [list $x $y]}]
    dict set regions $name $unit
    lappend map_rows [list $name $master [$inst getName] {*}[dict get $placed $name] $distance]
    set pending [lsearch -all -inline -not -exact $pending $name]
}

# Pins that the outputs take
set moved 0
foreach port [dict keys $moved_pins] {
    foreach iterm [dict get $moved_pins $port] {
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
            lappend cuts [list [$old getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
        $iterm connect [gate_net $port]
        dict set touched [[gate_net $port] getName] 1
        puts "map: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [[gate_net $port] getName]"
        incr moved
    }
}
global_connect

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set channel [open $build_dir/spare_map.txt w]
puts $channel [format "# %-12s %-22s %-34s %8s %8s %12s" gate master spare x_um y_um distance_um]
foreach row $map_rows {
    puts $channel [format "  %-12s %-22s %-34s %8.2f %8.2f %12.2f" {*}$row]
}
close $channel
set channel [open $build_dir/map_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $build_dir/map_cuts.txt w]
foreach cut $cuts {
    puts $channel $cut
}
close $channel

puts "map: [llength $map_rows] gates mapped onto $target, $moved pins moved, [dict size $touched] nets touched"
foreach row $map_rows {
    puts [format "map: %-12s %-22s %-34s %7.2f um" [lindex $row 0] [lindex $row 1] [lindex $row 2] [lindex $row 5]]
}
write_db $::env(MAP_DB)
