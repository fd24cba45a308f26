# ----------------------------------------------------------------------
# layout.tcl
# Layout tool's own commands behind project procedures
# ----------------------------------------------------------------------
# The layout scripts call these procedures wherever they need a command
# or option that OpenROAD itself lacks. Another layout tool replaces
# this file.

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

proc floorplan_rows {site rows sites margin} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $margin
}

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------
# The timing extraction feeds the timer and leaves no parasitics in
# the database.

proc extraction_rules {file} {
    set_extraction_rules_file $file
}

proc extract_for_timing {args} {
    extract_parasitics -for_timing {*}$args
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only ends below the margin get hold cells, each up to the margin.
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The routers take the net first and keep it within the length, in um.
proc bound_net_length {net length} {
    set_net_routing -max_length $length [get_nets $net]
}

# ----------------------------------------------------------------------
# Views and checks
# ----------------------------------------------------------------------

proc write_mode_sdc {mode file} {
    write_sdc -mode $mode $file
}

# Number of open or broken signal wires
proc count_wiring_faults {} {
    check_wiring
}
