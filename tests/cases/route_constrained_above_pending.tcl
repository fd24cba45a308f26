# ----------------------------------------------------------------------
# route_constrained_above_pending.tcl
# Ring clock removed, against a row one endpoint short
# ----------------------------------------------------------------------

set case_checks {constrained}
proc case_constraints {mode} {
    if {$mode ne "func"} return
    delete_clock [get_clocks clk_ring]
    with_output_to_variable text {check_setup -unconstrained_endpoints}
    if {![regexp {(\d+) unconstrained endpoint} $text -> endpoints]} {
        error "no count of unconstrained endpoints in: $text"
    }
    set ::pending [list [list ${::key_prefix}route_constrained_func [expr {$endpoints - 1}]]]
}
