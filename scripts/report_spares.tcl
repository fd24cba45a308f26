# ----------------------------------------------------------------------
# report_spares.tcl
# Spare cells by type and unit region
# ----------------------------------------------------------------------
# Spares are named spare_UNIT_N_KIND_I. Each must hold every input on
# its cluster's tie cell and leave every output open, carry no SLVT
# master and no hold-cell name, and stand placed. The spares must make
# up 0.9 to 1.5 % of the other standard cells' area, every unit region
# must have a cluster, and each control unit must have more clusters
# for its register area than every datapath unit. SPARES_CASE names a
# script under tests/cases that breaks one rule first.
#
# SPARES_MAP names the spare map of a metal-only change. A spare in the
# map is used and may take logic nets on its inputs, but must stand
# where the map puts it and drive a net of its own with a load. Every
# other spare keeps the rules above.

set measure_name report_spares
source scripts/measure_common.tcl

set block [open_database]
set units_per_um [$block getDefUnits]

set control_units  {window_control replay_buffer ring_node}
set datapath_units {native_receive extended_framer line_gearbox line_transmit}
set unit_patterns {
    window_control  {^u_window_control\.}
    replay_buffer   {^u_replay_buffer\.(?!tx_data|write_data)}
    ring_node       {^u_(ring_node|control_registers)\.}
    native_receive  {^u_native_receive\.}
    extended_framer {^u_extended_framer\.}
    line_gearbox    {^u_line_gearbox\.}
    line_transmit   {^u_line_transmit\.}
}

proc area_um2 {master} {
    global units_per_um
    expr {double([$master getWidth]) * [$master getHeight] / $units_per_um / $units_per_um}
}

proc value_or {dictionary key default} {
    expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}
}

proc fail {message} {
    puts "$::measure_name: fail $message"
    incr ::measure_failures
}

# ----------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------
# Rows are gate, master, spare, x and y of the spare's centre in um,
# and the distance to the gate's place. The map gives places to two
# decimals, hence the 0.01 um tolerance.

set spare_map [dict create]
set map_gates [dict create]
set map_tolerance 0.01

proc map_row {gate master spare x y distance {origin "case"}} {
    global spare_map map_gates
    foreach value [list $x $y $distance] {
        if {![string is double -strict $value]} {
            measure_error "$origin: $value is not a number"
        }
    }
    if {[dict exists $map_gates $gate]} {
        fail "map rows of $gate take both [dict get $map_gates $gate] and $spare"
        return
    }
    if {[dict exists $spare_map $spare]} {
        fail "map rows of [dict get $spare_map $spare gate] and $gate take the same spare $spare"
        return
    }
    dict set map_gates $gate $spare
    dict set spare_map $spare [dict create gate $gate master $master x $x y $y]
}

set map_given [expr {[info exists ::env(SPARES_MAP)] && $::env(SPARES_MAP) ne ""}]
if {$map_given} {
    set map_path $::env(SPARES_MAP)
    if {![file isfile $map_path]} {
        measure_error "the spare map $map_path does not exist"
    }
    set channel [open $map_path]
    set header [gets $channel]
    set columns [regexp -all -inline {\S+} [string range $header 1 end]]
    if {[string index $header 0] ne "#" || $columns ne {gate master spare x_um y_um distance_um}} {
        measure_error "$map_path does not start with the header of a spare map"
    }
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} continue
        if {[llength $fields] != 6} {
            measure_error "$map_path:$number: unparsed line"
        }
        map_row {*}$fields $map_path:$number
    }
    close $channel
    puts "$measure_name: [dict size $spare_map] used spares in $map_path"
}

# Centre of a spare in um, as the map gives it
proc spare_place {spare} {
    global block units_per_um
    set box [[$block findInst $spare] getBBox]
    list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units_per_um}]] \
        [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $units_per_um}]]
}

# For the cases, which use a spare as the change would
proc connect_spare {spare pin register register_pin} {
    global block
    set inst [$block findInst $spare]
    set load [[$block findInst $register] findITerm $register_pin]
    set net [odb::dbNet_create $block ${spare}_out]
    $inst setDoNotTouch 0
    $load disconnect
    $load connect $net
    [$inst findITerm $pin] connect $net
    return $net
}

if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
    puts "case: $::env(SPARES_CASE)"
    source $::env(SPARES_CASE)
}
set with_map [expr {$map_given || [dict size $spare_map] > 0}]

# ----------------------------------------------------------------------
# Spares and their connections
# ----------------------------------------------------------------------

# A used spare's output must carry a load and no other driver, and
# must stay off every tie net.
proc check_used_output {iterm gate} {
    global used_nets
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "$name/$pin of $gate drives nothing"
        return
    }
    set net_name [$net getName]
    set loads 0
    foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {[[$other getMTerm] getIoType] eq "INPUT"} {
            incr loads
        } else {
            fail "$name/$pin of $gate shares $net_name with [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            fail "$name/$pin of $gate shares $net_name with the input [$bterm getName]"
        } else {
            incr loads
        }
    }
    if {[regexp {^spare_.+_\d+_tie$} $net_name]} {
        fail "$name/$pin of $gate drives the tie net $net_name"
    } elseif {$loads == 0} {
        fail "$name/$pin of $gate drives $net_name, which has no load"
    }
    lappend used_nets [list $gate $name $net_name $loads]
}

set by_kind  [dict create]
set by_unit  [dict create]
set used_by_kind [dict create]
set used_by_unit [dict create]
set used_nets {}
set clusters [dict create]
set spare_area 0.0
set other_area 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![regexp {^spare_(.+)_(\d+)_([a-z0-9]+)_(\d+)$} $name -> unit cluster kind index]} {
        if {[is_standard_cell $master]} {
            set other_area [expr {$other_area + [area_um2 $master]}]
        }
        continue
    }
    incr count
    set master_name [$master getName]
    if {![dict exists $unit_patterns $unit]} {
        fail "$name names no unit region"
    }
    dict incr by_kind $master_name
    dict incr by_unit $unit
    dict set clusters $unit $cluster 1
    set spare_area [expr {$spare_area + [area_um2 $master]}]
    if {[string match *_ASAP7_75t_SL $master_name]} {
        fail "$name is an SLVT cell ($master_name)"
    }
    if {[regexp {(^hold_|_hold_)} $name]} {
        fail "$name carries a hold-cell name"
    }
    if {![$inst isPlaced]} {
        fail "$name is not placed"
    }
    set used [dict exists $spare_map $name]
    if {$used} {
        set row [dict get $spare_map $name]
        set gate [dict get $row gate]
        dict incr used_by_kind $master_name
        dict incr used_by_unit $unit
        if {$kind eq "tielo"} {
            fail "map row of $gate takes $name, which holds its cluster's inputs"
        }
        if {$master_name ne [dict get $row master]} {
            fail "$name is $master_name, the map gives [dict get $row master] for $gate"
        }
        lassign [spare_place $name] x y
        if {abs($x - [dict get $row x]) > $map_tolerance || abs($y - [dict get $row y]) > $map_tolerance} {
            fail "$name stands at $x $y, the map puts $gate at [dict get $row x] [dict get $row y]"
        }
    }
    set tie_net ${unit}_${cluster}_tie
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {$kind eq "tielo"} {
            if {[$mterm getIoType] eq "OUTPUT" && ($net eq "NULL" || [$net getName] ne "spare_$tie_net")} {
                fail "$name/$pin does not drive spare_$tie_net"
            }
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            if {$used} {
                if {$net eq "NULL"} {
                    fail "$name/$pin is open"
                }
            } elseif {$net eq "NULL" || [$net getName] ne "spare_$tie_net"} {
                fail "$name/$pin is not on its cluster's tie net"
            }
        } elseif {$used} {
            check_used_output $iterm $gate
        } elseif {$net ne "NULL"} {
            fail "$name/$pin drives [$net getName]"
        }
    }
}
if {$count == 0} {
    measure_error "no spare cells in the database"
}

dict for {spare row} $spare_map {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        fail "map row of [dict get $row gate] names $spare, which is not in the database"
    } elseif {![regexp {^spare_(.+)_(\d+)_([a-z0-9]+)_(\d+)$} $spare]} {
        fail "map row of [dict get $row gate] names $spare, which is no spare"
    }
}

# A tie net that reaches anything but its own cluster's spares
foreach net [$block getNets] {
    if {![regexp {^spare_(.+_\d+)_tie$} [$net getName] -> prefix]} continue
    foreach iterm [$net getITerms] {
        if {![string match spare_${prefix}_* [[$iterm getInst] getName]]} {
            fail "[$net getName] reaches [[$iterm getInst] getName]"
        }
    }
}

# ----------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------
# Cluster density is clusters per um2 of the unit's registers.

set register_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]] || [string match spare_* [$inst getName]]} continue
    dict for {unit pattern} $unit_patterns {
        if {[regexp $pattern [$inst getName]]} {
            dict set register_area $unit [expr {[value_or $register_area $unit 0.0] + [area_um2 $master]}]
        }
    }
}

set density [dict create]
puts [format "%-16s %-9s %9s %9s %14s" unit kind clusters cells "per 100 um2"]
dict for {unit pattern} $unit_patterns {
    set kind [expr {$unit in $control_units ? "control" : "datapath"}]
    set cluster_count [expr {[dict exists $clusters $unit] ? [dict size [dict get $clusters $unit]] : 0}]
    set cells [value_or $by_unit $unit 0]
    set area [value_or $register_area $unit 0.0]
    if {$area == 0.0} {
        measure_error "no registers in the region of $unit"
    }
    dict set density $unit [expr {100.0 * $cluster_count / $area}]
    puts [format "%-16s %-9s %9d %9d %14.2f" $unit $kind $cluster_count $cells [dict get $density $unit]]
    if {$cluster_count == 0} {
        fail "no spare cluster in the region of $unit"
    }
}
foreach control $control_units {
    foreach datapath $datapath_units {
        if {[dict get $density $control] <= [dict get $density $datapath]} {
            fail [format "%s has %.2f clusters per 100 um2 of registers, not more than %s's %.2f" \
                $control [dict get $density $control] $datapath [dict get $density $datapath]]
        }
    }
}

puts ""
puts [format "%-24s %8s" "cell" "count"]
foreach master_name [lsort [dict keys $by_kind]] {
    puts [format "%-24s %8d" $master_name [dict get $by_kind $master_name]]
}

if {$with_map} {
    puts ""
    puts [format "%-16s %6s %6s %6s" unit used left total]
    dict for {unit pattern} $unit_patterns {
        set total [value_or $by_unit $unit 0]
        set used [value_or $used_by_unit $unit 0]
        puts [format "%-16s %6d %6d %6d" $unit $used [expr {$total - $used}] $total]
    }
    puts ""
    puts [format "%-24s %6s %6s %6s" cell used left total]
    foreach master_name [lsort [dict keys $by_kind]] {
        set total [dict get $by_kind $master_name]
        set used [value_or $used_by_kind $master_name 0]
        puts [format "%-24s %6d %6d %6d" $master_name $used [expr {$total - $used}] $total]
    }
    puts ""
    puts [format "%-16s %-34s %-34s %6s" gate spare net loads]
    foreach entry [lsort -index 0 $used_nets] {
        puts [format "%-16s %-34s %-34s %6d" {*}$entry]
    }
}

set share [expr {100.0 * $spare_area / $other_area}]
puts [format "$measure_name: %d spare cells, %.1f um2, %.2f %% of %.0f um2 of other standard cells" \
    $count $spare_area $share $other_area]
if {$share < 0.9 || $share > 1.5} {
    fail [format "spare area is %.2f %%, outside 0.9 to 1.5 %%" $share]
}

if {$measure_failures} {
    puts "$measure_name: FAIL, $measure_failures rules broken"
    exit 1
}
puts "$measure_name: pass"
exit 0
