# ----------------------------------------------------------------------
# eco_signoff.tcl
# Last repair on sign-off's own extraction
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl
source flow/eco_edits.tcl

# SS alone, so that each port budget counts from the register that
# sign-off takes at SS. With three corners loaded, one register serves
# every corner, and on the compact layout of run C25 it stood 19.2 ps
# earlier at SS than sign-off's (324.8 against 344.0 ps).
read_views SS
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells
read_spef $::env(SIGNOFF_SPEF)

set block   [ord::get_db_block]
set reports $build_dir/eco_signoff_reports
file mkdir $reports

# The margins are small, since the timing here is sign-off's own: its
# extraction, its corner and its reference registers.
set setup_margin 3.0
set slew_margin  5

proc slew_violations {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    regexp -all -line {\(VIOLATED\)} $text
}

set setup  [worst_slack max ""]
set slews  [slew_violations]
set slews_before $slews
puts [format "eco_signoff: setup %.1f ps at SS, %d pins over the slew limit before" $setup $slews]

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
# Each round takes the fillers out, edits within an incremental global
# route, and routes every net on a cell that is new, resized or moved
# again, within the standing routes.

proc open_edits {} {
    global original
    set original [cell_places]
    remove_fillers
    global_route
    global_route -start_incremental
}

# Slew first, since buffers on long nets also change the paths' delay,
# and again after setup repair, which may size a driver down. The delay
# cells stay barred, and the data cells on failing paths may take SLVT,
# as in the ECO stage.

if {$setup < $setup_margin || $slews > 0} {
    open_edits
    set before [cell_names]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    name_new_cells $before signoff_func_design

    set slvt {}
    foreach cell [get_lib_cells *_ASAP7_75t_$clock_flavour] {
        set name [get_name $cell]
        if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $name] || [regexp {x1p|xp} $name]} continue
        lappend slvt $name
    }
    unset_dont_use $slvt
    set before [cell_names]
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    name_new_cells $before signoff_func_setup
    set_dont_use $slvt

    set before [cell_names]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    name_new_cells $before signoff_func_design
    route_edits $original $reports eco_signoff
} else {
    puts "eco_signoff: nothing to repair, the layout stands"
}

# A net into the crowded North strip was routed at eight times its span
# (157.7 um, 195.9 um with a buffer, run C29), and no buffer mends that
# wire's slew. Nets still over the slew limit on this stage's extraction,
# which reads more capacitance than sign-off's, are routed again first,
# within twice their span and 10 um. A last round repairs what remains.

proc slew_nets {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            error "eco_signoff: no pin $name over the slew limit"
        }
        set net [get_nets -of_objects $pin]
        dict set nets [get_full_name $net] 1
    }
    return [dict keys $nets]
}

proc net_span {name} {
    set net [[ord::get_db_block] findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set units [[ord::get_db_block] getDefUnits]
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}
}

for {set round 2} {$round <= 3} {incr round} {
    extract_for_timing
    set nets [slew_nets]
    puts "eco_signoff: [llength $nets] nets over the slew limit before round $round"
    if {[llength $nets] == 0} break
    open_edits
    if {$round == 3} {
        set before [cell_names]
        repair_design -slew_margin $slew_margin -cap_margin $slew_margin
        name_new_cells $before signoff_func_design
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set length [expr {2.0 * [net_span $name] + 10.0}]
        bound_net_length $name $length
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts [format "eco_signoff: %s routed within %.1f um" $name $length]
    }
    route_edits $original $reports eco_signoff
}

# ----------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------
# The reports read this stage's extraction, since sign-off's no longer
# covers the nets that were routed again.

write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

extract_for_timing
set channel [open $reports/summary.rpt w]
puts $channel [format "setup at SS before  %8.1f ps, on sign-off's extraction" $setup]
puts $channel [format "slew pins before    %8d" $slews_before]
puts $channel [format "setup at SS after   %8.1f ps, on this stage's extraction" [worst_slack max ""]]
puts $channel [format "slew pins after     %8d" [slew_violations]]
close $channel
puts "eco_signoff: [llength [$block getInsts]] instances"
