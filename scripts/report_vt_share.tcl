# ----------------------------------------------------------------------
# report_vt_share.tcl
# Threshold flavour split and SLVT share of cells
# ----------------------------------------------------------------------
# The flavour is the master's suffix (_R, _L, _SL). Cells are counted
# as standard cells are counted for area, so taps, fill, decap and
# macros are left out.

set measure_name report_vt_share
source scripts/measure_common.tcl

set slvt_limit_pct 28.0
set flavours {R L SL}

set block [open_database]

foreach flavour $flavours {
    set count($flavour) 0
    set area($flavour)  0.0
}
set unknown {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + [master_area $master]}]
}

if {[llength $unknown]} {
    measure_error "[llength $unknown] cells have no flavour suffix, such as [lsort -unique [lrange $unknown 0 9]]"
}
set cells 0
set cell_area 0.0
foreach flavour $flavours {
    incr cells $count($flavour)
    set cell_area [expr {$cell_area + $area($flavour)}]
}
if {$cells == 0} {
    measure_error "the database holds no standard cell"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts [format "%-8s %8s %8s %10s %8s" flavour cells "% cells" um2 "% area"]
foreach flavour $flavours {
    puts [format "%-8s %8d %8.2f %10.1f %8.2f" $flavour $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}] $area($flavour) [expr {100 * $area($flavour) / $cell_area}]]
}
puts [format "%-8s %8d %8.2f %10.1f %8.2f" total $cells 100.0 $cell_area 100.0]
puts ""

at_most slvt_cell_share [expr {100.0 * $count(SL) / $cells}] $slvt_limit_pct % \
    "($count(SL) of $cells cells)"
finish
