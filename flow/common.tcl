# ----------------------------------------------------------------------
# common.tcl
# Views, threads and cell names of the layout stages
# ----------------------------------------------------------------------

source flow/platform.tcl
source $::env(LAYOUT_HOOKS)

set build_dir $::env(BUILD_DIR)
set design    $::env(DESIGN)
set_thread_count $::env(THREADS)

proc read_views {corner} {
    global tech_lef cell_lefs macro_lefs liberty
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    foreach lib $liberty($corner) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------
# Names of added cells
# ----------------------------------------------------------------------
# Every cell that a step adds is renamed STAGE_MODE_CAUSE_N, such as
# place_func_setup_12 or cts_shift_hold_3, so that buffer and hold-cell
# area can be counted by the step, mode and cause that added it.

proc cell_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

proc name_new_cells {before prefix} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            $inst rename ${prefix}_$count
            incr count
        }
    }
    puts "named $count new cells ${prefix}_N"
    return $count
}
