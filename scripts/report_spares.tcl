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

set measure_name report_spares
source scripts/measure_common.tcl

set block [open_database]
set units_per_um [$block getDefUnits]
if {[info exists ::env(SPARES_CASE)] && $::env(SPARES_CASE) ne ""} {
    puts "case: $::env(SPARES_CASE)"
    source $::env(SPARES_CASE)
}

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
# Spares and their connections
# ----------------------------------------------------------------------

set by_kind  [dict create]
set by_unit  [dict create]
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
            if {$net eq "NULL" || [$net getName] ne "spare_$tie_net"} {
                fail "$name/$pin is not on its cluster's tie net"
            }
        } elseif {$net ne "NULL"} {
            fail "$name/$pin drives [$net getName]"
        }
    }
}
if {$count == 0} {
    measure_error "no spare cells in the database"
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
