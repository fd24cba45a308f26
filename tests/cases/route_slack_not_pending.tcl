# ----------------------------------------------------------------------
# route_slack_not_pending.tcl
# Core clock uncertainty raised past the slack, with no open items
# ----------------------------------------------------------------------

set case_checks {slack}
set pending {}
proc case_constraints {mode} {
    if {$mode eq "func"} {
        set_clock_uncertainty -setup 400.0 [get_clocks clk_core]
    }
}
