# ----------------------------------------------------------------------
# timing.tcl
# Timing of a metal-only change, and the final views
# ----------------------------------------------------------------------
# A metal-only change can repair nothing but by spares and rewiring, so
# this stage only measures. TIMING_DB is read, timed in every mode at
# every corner on the flow's own extraction, and a slack below the
# margins stops the stage. With TIMING_WRITE = 1 the database is written
# as the level's final database, netlist and DEF.

source flow/common.tcl
source flow/timing.tcl

read_corners
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_mode func
read_mode shift
read_mode capture
source $platform_dir/setRC.tcl
extraction_rules $platform_dir/rcx_patterns.rules

set block   [ord::get_db_block]
set reports $::env(TIMING_REPORTS)
file mkdir $reports

# Section 10.5 of the specification: 2 ps of setup and 7 ps of hold on
# the flow's own extraction of a changed layout
set setup_margin 2.0
set hold_margin  $::env(ECO_HOLD_MARGIN)

# TIMING_SPEF names sign-off's extraction of a corner's layout in place
# of the flow's own, for the change's paths on sign-off's parasitics.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner [string map [list @CORNER@ $corner] $::env(TIMING_SPEF)]
    }
} else {
    extract_for_timing
}
report_scenes $reports/summary.rpt

# ----------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------
# The answer register's revision bits and the paths through the new
# nets, and release 1.0's worst path. A report of a start database
# without the change times the same ends.

set revision_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend revision_pins "u_control_registers.ack_rdata\[$bit\]\$_SDFFE_PP0P_/D"
}
set reports_to_read [list \
    revision_setup    setup_revision.rpt \
    revision_hold     hold_revision.rpt \
    release_1_0_worst setup_release_1_0_worst.rpt]
report_checks -path_delay max -scenes [scene_name func SS] -to [get_pins $revision_pins] \
    -format full_clock_expanded -digits 1 > $reports/setup_revision.rpt
report_checks -path_delay min -scenes [scene_name func FF] -to [get_pins $revision_pins] \
    -format full_clock_expanded -digits 1 > $reports/hold_revision.rpt
report_checks -path_delay max -scenes [scene_name func SS] \
    -from [get_pins {u_window_control.nak_bitmap[26]$_SDFF_PP0_/CLK}] \
    -to [get_pins {u_replay_buffer.fetch_pos[0]$_SDFFE_PP0P_/D}] \
    -format full_clock_expanded -digits 1 > $reports/setup_release_1_0_worst.rpt
set new_nets [get_nets -quiet eco2_*]
if {[llength $new_nets]} {
    report_checks -path_delay max -scenes [scene_name func SS] -through $new_nets \
        -format full_clock_expanded -digits 1 > $reports/setup_change.rpt
    report_checks -path_delay min -scenes [scene_name func FF] -through $new_nets \
        -format full_clock_expanded -digits 1 > $reports/hold_change.rpt
    lappend reports_to_read change_setup setup_change.rpt change_hold hold_change.rpt
}
foreach {name file} $reports_to_read {
    set channel [open $reports/$file]
    set text [read $channel]
    close $channel
    set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?=\s+slack)} $text]
    if {[llength $slacks] == 0} {
        puts "timing: fail, no slack in $reports/$file"
        exit 1
    }
    puts [format "timing: %-18s %8.1f ps" $name [tcl::mathfunc::min {*}$slacks]]
}

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

set misses 0
foreach mode $modes {
    set setup [worst_slack max [scene_name $mode SS]]
    if {$setup eq "" || $setup < $setup_margin} {
        puts "timing: $mode setup at SS is $setup ps, below $setup_margin"
        incr misses
    }
    foreach corner $corners {
        set hold [worst_slack min [scene_name $mode $corner]]
        if {$hold eq "" || $hold < $hold_margin} {
            puts "timing: $mode hold at $corner is $hold ps, below $hold_margin"
            incr misses
        }
    }
}
if {$misses && $::env(TIMING_WRITE)} {
    puts "timing: fail, $misses slacks below the margins"
    exit 1
}

if {$::env(TIMING_WRITE)} {
    write_db      $build_dir/final.odb
    write_def     $build_dir/final.def
    write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
    puts "timing: final database written"
}
