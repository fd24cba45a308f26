# ----------------------------------------------------------------------
# route_unconstrained_endpoint.tcl
# Ring clock removed, so its registers are not timed
# ----------------------------------------------------------------------

set case_checks {constrained}
proc case_constraints {mode} {
    if {$mode eq "func"} {
        delete_clock [get_clocks clk_ring]
    }
}
