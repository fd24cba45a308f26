# ----------------------------------------------------------------------
# eco.tcl
# Last timing repair on the routed database
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/eco_edits.tcl

read_corners
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_mode func
source $platform_dir/setRC.tcl
extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells

set block   [ord::get_db_block]
set reports $build_dir/eco_reports
file mkdir $reports
# Only the ends that miss the margin are repaired, since padding every
# end below a margin drew 1,754 cells onto macro inputs for five misses.
# Sign-off's extraction carries less capacitance than this one and read
# hold up to 6.0 ps worse at SRAM write-data pins, 5.6 ps at test-mode
# input ports and 5.4 ps at flop inputs, hence 6 ps (run R9). Its setup
# reads 0.9 to 2.5 ps better on the paths near the margin.
set hold_margin  6.0
set setup_margin 2.0

# R9 found the largest difference equal to the 6 ps margin, so a new
# layout takes a wider one through ECO_HOLD_MARGIN.
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}

# ----------------------------------------------------------------------
# Misses on the extracted layout
# ----------------------------------------------------------------------
# Modes join one at a time, as in the hold passes after the tree, so
# that each new hold cell carries the mode that asked for it. Their
# scenes are made before the extraction, so that one extraction serves
# every mode, and each mode's constraints come with its pass.

foreach mode {shift capture} {
    set_mode $mode
    foreach corner $corners {
        define_scene [scene_name $mode $corner] -mode $mode -liberty $liberty($corner)
    }
}
extract_for_timing
set original [cell_places]
set fillers_removed 0

# The first edit takes the fillers out and opens an incremental global
# route over fresh guides of the routed nets.
proc open_edits {} {
    global fillers_removed
    if {$fillers_removed} {
        return
    }
    remove_fillers
    global_route
    global_route -start_incremental
    set fillers_removed 1
}

proc repair_mode {mode} {
    global hold_margin fillers_removed
    set hold [worst_hold $mode]
    puts [format "eco: %s hold %.1f ps before" $mode $hold]
    if {$hold >= $hold_margin} {
        return
    }
    open_edits
    set before [cell_names]
    repair_hold_misses $hold_margin
    name_hold_cells $before $mode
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

# ----------------------------------------------------------------------
# SLVT on the last setup misses
# ----------------------------------------------------------------------
# The misses left after routing are a few ps on the scheduler's search
# into the writer. The clock trees take under 1 % of cells as SLVT
# against the specification's 28 %, so setup repair here may swap data
# cells on failing paths to SLVT. Registers stay barred.

proc allow_slvt_logic {} {
    global dont_use_cells clock_flavour
    set names {}
    foreach cell [get_lib_cells *_ASAP7_75t_$clock_flavour] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $dont_use_cells {
            if {$pattern ne "*_ASAP7_75t_$clock_flavour" && [string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred && ![string match *DFF* $name]} {
            lappend names $name
        }
    }
    unset_dont_use $names
    puts "eco: [llength $names] SLVT logic cells allowed in setup repair"
}

repair_mode func
set setup [worst_slack max [scene_name func SS]]
puts [format "eco: func setup %.1f ps at SS before" $setup]
if {$setup < $setup_margin} {
    open_edits
    allow_slvt_logic
    set before [cell_names]
    # The delay cells serve hold alone. Setup repair on a long miss once
    # strung 771 of them onto its paths as buffers.
    set_dont_use $delay_cells
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    unset_dont_use $delay_cells
    name_new_cells $before eco_func_setup
}
read_sdc -mode shift constraints/shift.sdc
repair_mode shift
read_sdc -mode capture constraints/capture.sdc

# The earlier stages repair setup in func alone, so a port-to-port path
# of a test mode, such as a reset through its bypass to a handshake
# output, can reach the layout long. It is repaired here, before the
# last hold pass.
foreach mode {shift capture} {
    set setup [worst_slack max [scene_name $mode SS]]
    puts [format "eco: %s setup %.1f ps at SS before" $mode $setup]
    if {$setup < 0.0} {
        open_edits
        set before [cell_names]
        set_dont_use $delay_cells
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
        unset_dont_use $delay_cells
        name_new_cells $before eco_${mode}_setup
    }
}
repair_mode capture

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------
# Every net on a cell that is new, resized or moved loses its wires, and
# the router joins them again within the standing routes.

if {$fillers_removed} {
    route_edits $original $reports eco
} else {
    puts "eco: nothing to repair, the routed layout stands"
}

# ----------------------------------------------------------------------
# Checkpoint, netlist and reports
# ----------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written
# first.

# A layout that takes a last round on sign-off's extraction names this
# stage's result in ECO_OUTPUT.
set output final
if {[info exists ::env(ECO_OUTPUT)] && $::env(ECO_OUTPUT) ne ""} {
    set output $::env(ECO_OUTPUT)
}
write_db      $build_dir/$output.odb
write_def     $build_dir/$output.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/$output.v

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
