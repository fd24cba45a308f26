# ----------------------------------------------------------------------
# route_unmatched_constraint.tcl
# False path from a port that does not exist
# ----------------------------------------------------------------------

set case_checks {constraints_match}
proc case_constraints {mode} {
    set_false_path -from [get_ports sib_ack_spare]
}
