# ----------------------------------------------------------------------
# route_slack_below_pending.tcl
# Open setup item with its slack below the row's figure
# ----------------------------------------------------------------------

# The derivative's row, keyed to the level under check and keeping its
# figure, while native receive's setup paths lose another 200 ps
set case_checks {slack}
set case_row [lsearch -inline -index 0 $pending replay_egress_compact.route_setup_func_SS]
if {![llength $case_row]} {
    error "no row replay_egress_compact.route_setup_func_SS in $pending_file"
}
set pending [list [lreplace $case_row 0 0 ${key_prefix}route_setup_func_SS]]

proc case_constraints {mode} {
    if {$mode eq "func"} {
        set_clock_uncertainty -setup 230.0 [get_clocks clk_nrx]
    }
}
