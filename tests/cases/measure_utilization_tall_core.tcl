# ----------------------------------------------------------------------
# measure_utilization_tall_core.tcl
# Core grown by a third in height
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set top   [lindex [$block getRows] 0]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > [[$top getBBox] yMax]} {
        set top $row
    }
}
set height [[$top getBBox] dy]
set added  [expr {[$core dy] / $height / 3}]
set sites  [expr {[$core dx] / [[$top getSite] getWidth]}]
set y      [$core yMax]
for {set index 0} {$index < $added} {incr index} {
    set orient [expr {$index % 2 ? [$top getOrient] : ([$top getOrient] eq "R0" ? "MX" : "R0")}]
    odb::dbRow_create $block case_row_$index [$top getSite] [$core xMin] $y $orient HORIZONTAL $sites \
        [[$top getSite] getWidth]
    incr y $height
}
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $added * $height}]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $y]
puts "case: $added rows added above the core"
