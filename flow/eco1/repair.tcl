# ----------------------------------------------------------------------
# repair.tcl
# Timing repair of the change with every start cell fixed
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/eco_edits.tcl

read_corners
read_db $build_dir/wires.odb
set ::clock_tree_built 1
read_mode func
source $platform_dir/setRC.tcl
extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells

set block   [ord::get_db_block]
set reports $build_dir/repair_reports
file mkdir $reports

# Section 10.5 of the specification: 7 ps of hold for a changed layout,
# and 2 ps of setup on the flow's own extraction
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin 2.0
set slew_margin  5

# ----------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------
# Release 1.0's cells keep their places and sizes: each is locked for the
# legalizer and untouchable for repair, which may still buffer their
# nets. Only the patch cells may change size.

set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(eco|spare)_} $name] || [regexp {^FILLER} [[$inst getMaster] getName]]} continue
    dict set statuses $name [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

foreach mode {shift capture} {
    set_mode $mode
    foreach corner $corners {
        define_scene [scene_name $mode $corner] -mode $mode -liberty $liberty($corner)
    }
}
extract_for_timing
set original [cell_places]
set edits_open 0

proc open_edits {} {
    global edits_open
    if {$edits_open} {
        return
    }
    remove_fillers
    global_route
    global_route -start_incremental
    set edits_open 1
}

proc worst_hold {mode} {
    global corners
    set worst 1e9
    foreach corner $corners {
        set slack [worst_slack min [scene_name $mode $corner]]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc repair_mode {mode} {
    global hold_margin
    set hold [worst_hold $mode]
    puts [format "repair: %s hold %.1f ps before" $mode $hold]
    if {$hold >= $hold_margin} {
        return
    }
    open_edits
    set before [cell_names]
    repair_hold_misses $hold_margin
    name_hold_cells $before $mode
}

# A start or patch cell on a failing path may take a faster flavour of
# the same cell, RVT to LVT and then SLVT, which keeps its footprint and
# place.
proc faster_master {name} {
    if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
        return ${base}_ASAP7_75t_L
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        return ${base}_ASAP7_75t_SL
    }
    return ""
}

# A swap keeps the footprint and the pins, so the cell's wires stand,
# and the routing step takes it as unchanged.
proc swap_flavours {scene pattern} {
    global setup_margin statuses block original
    set db [ord::get_db]
    set swapped 0
    for {set round 0} {$round < 2} {incr round} {
        set names [dict create]
        foreach path [find_timing_paths -path_delay max -scene $scene -group_path_count 500 -slack_max $setup_margin] {
            foreach point [get_property $path points] {
                set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
                dict set names $name 1
            }
        }
        set count 0
        foreach name [dict keys $names] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [string match cts_* $name]} continue
            set start [dict exists $statuses $name]
            if {![regexp $pattern $name]} continue
            if {!$start && ![string match eco_* $name]} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $master]} continue
            set faster [faster_master $master]
            if {$faster eq "" || [$db findMaster $faster] eq "NULL"} continue
            $inst setDoNotTouch 0
            $inst swapMaster [$db findMaster $faster]
            if {$start} {
                $inst setDoNotTouch 1
            }
            if {[dict exists $original $name]} {
                dict set original $name [list $faster {*}[lrange [dict get $original $name] 1 end]]
            }
            puts "repair: $name $master to $faster"
            incr count
        }
        incr swapped $count
        if {$count == 0} break
    }
    return $swapped
}

proc repair_setup {mode} {
    global setup_margin delay_cells slew_margin
    set scene [scene_name $mode SS]
    set setup [worst_slack max $scene]
    puts [format "repair: %s setup %.1f ps at SS before" $mode $setup]
    if {$setup >= $setup_margin} {
        return
    }
    open_edits
    set before [cell_names]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    name_new_cells $before eco1_${mode}_design
    set before [cell_names]
    set_dont_use $delay_cells
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    unset_dont_use $delay_cells
    name_new_cells $before eco1_${mode}_setup
    puts [format "repair: %s setup %.1f ps at SS after buffering" $mode [worst_slack max $scene]]
    # The patch's own cells first, then the start cells of the paths that
    # still fail
    if {[worst_slack max $scene] < $setup_margin} {
        puts "repair: [swap_flavours $scene {^eco_}] patch cells swapped to a faster flavour"
        puts [format "repair: %s setup %.1f ps at SS after the patch swaps" $mode [worst_slack max $scene]]
    }
    if {[worst_slack max $scene] < $setup_margin} {
        puts "repair: [swap_flavours $scene {.}] start cells swapped to a faster flavour"
        puts [format "repair: %s setup %.1f ps at SS after the swaps" $mode [worst_slack max $scene]]
    }
}

# ----------------------------------------------------------------------
# Repair by mode
# ----------------------------------------------------------------------
# As in release 1.0's ECO stage, each mode's constraints come with its
# pass, so that every new hold cell carries the mode that asked for it.

report_checks -path_delay max -scenes [scene_name func SS] -through [get_nets eco_tx_issue*] \
    -format full_clock_expanded -digits 1 > $reports/setup_tx_issue_before.rpt
repair_setup func
repair_mode func
read_sdc -mode shift constraints/shift.sdc
repair_setup shift
repair_mode shift
read_sdc -mode capture constraints/capture.sdc
repair_setup capture
repair_mode capture

if {$edits_open} {
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    route_edits $original $reports repair
} else {
    puts "repair: nothing to repair, the routed layout stands"
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
        $inst setDoNotTouch 0
    }
}

# ----------------------------------------------------------------------
# Checkpoint, netlist and reports
# ----------------------------------------------------------------------

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

extract_for_timing
report_scenes $reports/summary.rpt
report_design_area >> $reports/summary.rpt
foreach mode $modes {
    foreach corner $corners {
        report_checks -path_delay min -scenes [scene_name $mode $corner] -group_path_count 5 \
            -format end -digits 1 > $reports/hold_${mode}_$corner.rpt
    }
}
report_checks -path_delay max -scenes [scene_name func SS] -group_path_count 20 \
    -format full_clock_expanded -digits 1 > $reports/setup_func_SS.rpt
report_checks -path_delay max -scenes [scene_name func SS] -through [get_nets eco_tx_issue*] \
    -format full_clock_expanded -digits 1 > $reports/setup_tx_issue.rpt
