# ----------------------------------------------------------------------
# floorplan_die_over_limit.tcl
# Die area limit set below the die of the layout
# ----------------------------------------------------------------------

set die_area_limit 80000.0
