# ----------------------------------------------------------------------
# measure_hold_over_budget.tcl
# Buffers and inverters renamed as hold cells, a tenth of area
# ----------------------------------------------------------------------

proc cell_size {inst} {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        return 0.0
    }
    expr {double([$master getWidth]) * [$master getHeight]}
}

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [cell_size $inst]}]
}

set renamed_area 0.0
set count 0
foreach inst [$block getInsts] {
    if {$renamed_area > 0.10 * $cell_area} break
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    $inst rename route_func_hold_$count
    set renamed_area [expr {$renamed_area + [cell_size $inst]}]
    incr count
}
puts "case: $count buffers and inverters renamed route_func_hold_N"
