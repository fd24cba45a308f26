# ----------------------------------------------------------------------
# measure_utilization_short_core.tcl
# Rows of the bottom tenth of the core removed
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set cut    [expr {[$core yMin] + [$core dy] / 10}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
$block setCoreArea [odb::Rect [$core xMin] $cut [$core xMax] [$core yMax]]
puts "case: $removed rows below [expr {$cut / [$block getDefUnits]}] um removed"
