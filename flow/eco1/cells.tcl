# ----------------------------------------------------------------------
# cells.tcl
# Spare clusters and placement of the new cells
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/eco_edits.tcl

read_views SS
read_db $build_dir/netlist.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set units_per_um [$block getDefUnits]
set reports $build_dir/cells_reports
file mkdir $reports

set original [dict create]
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        dict set original [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
}

proc area_um2 {master} {
    global units_per_um
    expr {double([$master getWidth]) * [$master getHeight] / $units_per_um / $units_per_um}
}

# ----------------------------------------------------------------------
# Spare mix
# ----------------------------------------------------------------------
# One cluster: a tie cell that holds every input, and the small cells
# that metal-only fixes need. The kit has no two-input multiplexer, so
# AO22x1 with one of the inverters serves as one.

set cluster_mix {
    tielo  TIELOx1_ASAP7_75t_R  1
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    inv    INVx1_ASAP7_75t_R    2
    buf    BUFx2_ASAP7_75t_R    1
    aoi21  AOI21x1_ASAP7_75t_R  1
    oai21  OAI21x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    ao22   AO22x1_ASAP7_75t_R   1
    sdfh   SDFHx1_ASAP7_75t_R   1
}

set cluster_area 0.0
foreach {kind name count} $cluster_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "cells: no master $name"
    }
    set cluster_area [expr {$cluster_area + $count * [area_um2 $master]}]
}

# About 1 % of the start database's standard-cell area, fill and taps
# left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL)} [$master getName]] || [string match eco_* [$inst getName]]} continue
    set cell_area [expr {$cell_area + [area_um2 $master]}]
}
set clusters [expr {int(round(0.01 * $cell_area / $cluster_area))}]
puts [format "cells: %.0f um2 of standard cells, %d spare clusters of %.3f um2" $cell_area $clusters $cluster_area]

# ----------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------
# A unit's region is where its registers stand. Half of the clusters go
# to the control units and half to the datapath units, each half shared
# by the units' register area with a floor per unit. The replay
# buffer's control leaves out its two wide data registers, and the ring
# node's region takes the register file with it.

set units {
    window_control    control  {^u_window_control\.}     {}
    replay_buffer     control  {^u_replay_buffer\.}      {^u_replay_buffer\.(tx_data|write_data)}
    ring_node         control  {^u_(ring_node|control_registers)\.} {}
    native_receive    datapath {^u_native_receive\.}     {}
    extended_framer   datapath {^u_extended_framer\.}    {}
    line_gearbox      datapath {^u_line_gearbox\.}       {}
    line_transmit     datapath {^u_line_transmit\.}      {}
}
set floors {control 6 datapath 3}

set places [dict create]
set weight [dict create]
set kind_weight [dict create control 0.0 datapath 0.0]
foreach {unit kind pattern excluded} $units {
    set points {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp $pattern $name]} continue
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        if {$excluded ne "" && [regexp $excluded $name]} continue
        lappend points [$inst getLocation]
        set area [expr {$area + [area_um2 [$inst getMaster]]}]
    }
    if {[llength $points] == 0} {
        error "cells: no registers of unit $unit"
    }
    dict set places $unit $points
    dict set weight $unit $area
    dict set kind_weight $kind [expr {[dict get $kind_weight $kind] + $area}]
}

set shares [dict create]
set given 0
foreach {unit kind pattern excluded} $units {
    set half [expr {$clusters / 2.0}]
    set count [expr {max([dict get $floors $kind], int(round($half * [dict get $weight $unit] / [dict get $kind_weight $kind])))}]
    dict set shares $unit $count
    incr given $count
}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# The cluster points are registers of the unit taken evenly along a
# serpentine over 10 um bands, so that the clusters spread over the
# region. Every input, the flop's clock too, takes the cluster's tie
# net, every output stays open, and no repair may use or change a spare.

set spares {}
proc add_cluster {unit number x y} {
    global block db cluster_mix spares
    set prefix spare_${unit}_$number
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    foreach {kind name count} $cluster_mix {
        set master [$db findMaster $name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                } elseif {$kind ne "tielo" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            $inst setDoNotTouch 1
            lappend spares $inst
        }
    }
}

proc serpentine {points} {
    global units_per_um
    set band [expr {10 * $units_per_um}]
    set keyed {}
    foreach point $points {
        lassign $point x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
    }
    lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lrange $item 2 3 }
}

set channel [open $reports/clusters.rpt w]
puts $channel [format "%-16s %-9s %9s %10s   %s" unit kind registers clusters "register box (um)"]
foreach {unit kind pattern excluded} $units {
    set points [serpentine [dict get $places $unit]]
    set count [dict get $shares $unit]
    set step [expr {double([llength $points]) / $count}]
    for {set number 0} {$number < $count} {incr number} {
        lassign [lindex $points [expr {int(($number + 0.5) * $step)}]] x y
        add_cluster $unit $number $x $y
    }
    set xs [lmap point $points { expr {[lindex $point 0] / double($units_per_um)} }]
    set ys [lmap point $points { expr {[lindex $point 1] / double($units_per_um)} }]
    puts $channel [format "%-16s %-9s %9d %10d   %.1f %.1f %.1f %.1f" $unit $kind [llength $points] $count \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
close $channel
global_connect
puts "cells: $given clusters, [llength $spares] spare cells added"

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# The fill comes out, every start cell is locked, and the legalizer moves
# only the patch cells and the spares into free sites. The fill goes
# back after routing.

remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name]} {
        $inst setPlacementStatus [lindex [dict get $original $name] 3]
    }
}
check_placement

set moved 0
set removed 0
foreach name [dict keys $original] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![regexp {^FILLER} [lindex [dict get $original $name] 0]]} {
            incr removed
        }
        continue
    }
    if {[lrange [dict get $original $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr moved
    }
}
if {$moved || $removed} {
    error "cells: $moved start cells moved and $removed removed"
}
puts "cells: no start cell moved"

write_db $build_dir/cells.odb
