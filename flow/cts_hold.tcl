# ----------------------------------------------------------------------
# cts_hold.tcl
# Test clock balance and hold repair by mode
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl

read_corners
read_db $build_dir/cts_tree.odb
set ::clock_tree_built 1
read_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDefUnits]
set domains {core nrx ltx ring}

# ----------------------------------------------------------------------
# Hold repair by mode
# ----------------------------------------------------------------------
# Each mode joins the session before its own pass, so later passes keep
# the earlier modes met and every hold cell is named by the mode that
# asked for it. A new mode's scenes need their own wire estimates. The
# kit's delay cells are freed for these passes only.

set hold_margin 5.0
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold_in {mode} {
    global hold_margin
    set before [cell_names]
    repair_timing -hold -hold_margin $hold_margin
    name_hold_cells $before $mode
    detailed_placement
    estimate_parasitics -placement
}

repair_hold_in func

# ----------------------------------------------------------------------
# Test clock balance
# ----------------------------------------------------------------------
# In test every domain runs on tclk through its own mux, and the trees
# differ in insertion delay. Delay cells on the tclk branch into each
# mux bring every domain to the latest one, so that cross-domain
# capture paths see little skew. At SS an HB4 cell there adds about
# 80 to 110 ps and an HB1 about 40. Shift has the same clock paths, so the
# balance is measured there before the shift pass, on the registers of
# each domain as the func mode found them.

foreach domain $domains {
    domain_registers clk_$domain
}
read_mode shift
estimate_parasitics -placement

set scene [scene_name shift SS]
foreach domain $domains {
    set arrival($domain) [mean_register_arrival [domain_registers clk_$domain] $scene]
}
set latest [tcl::mathfunc::max {*}[lmap domain $domains { set arrival($domain) }]]
for {set round 0} {$round < 12} {incr round} {
    puts "cts: tclk arrivals [join [lmap domain $domains {format "%s %.1f" $domain $arrival($domain)}] {, }] ps at SS"
    set before [cell_names]
    foreach domain $domains {
        set lag [expr {$latest - $arrival($domain)}]
        if {$lag < 20.0} continue
        set cell [expr {$lag > 120.0 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
        lassign [[$block findInst u_clock_mux_${domain}.u_mux] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins u_clock_mux_${domain}.u_mux/A1] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name tclk_delay -net_name tclk_delay
    }
    if {![name_hold_cells $before capture capture]} break
    detailed_placement
    estimate_parasitics -placement
    foreach domain $domains {
        set arrival($domain) [mean_register_arrival [domain_registers clk_$domain] $scene]
    }
}

repair_hold_in shift

read_mode capture
estimate_parasitics -placement
repair_hold_in capture

# ----------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------

check_placement
set reports $build_dir/cts_reports
file mkdir $reports
report_scenes $reports/summary.rpt
foreach mode $modes {
    foreach corner {SS FF} {
        report_checks -path_delay min -scenes [scene_name $mode $corner] -group_path_count 10 \
            -format full_clock_expanded -digits 1 > $reports/hold_${mode}_$corner.rpt
    }
}
report_design_area >> $reports/summary.rpt
puts "cts: [llength [$block getInsts]] instances"

write_db $build_dir/cts.odb
