# ----------------------------------------------------------------------
# report_hold_cells.tcl
# Hold-cell area share by mode and cause
# ----------------------------------------------------------------------
# Hold cells are named hold_MODE_CAUSE_N, or STAGE_MODE_hold_N by the
# rule for cells that flow steps add. The second form gives no cause,
# so it is taken from the fan-out: a cell that reaches a macro input
# through buffers, inverters or other hold cells counts as macro, any
# other as its mode (shift, capture or func).

set measure_name report_hold_cells
source scripts/measure_common.tcl

set hold_limit_pct 7.0
set modes  {func shift capture}
set causes {macro shift capture func}

set block [open_database]

# ----------------------------------------------------------------------
# Fan-out to macro pins
# ----------------------------------------------------------------------

proc reaches_macro {inst} {
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set later {}
        foreach driver $front {
            foreach iterm [$driver getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set load [$sink getInst]
                    if {[$load isBlock]} {
                        return 1
                    }
                    set master [[$load getMaster] getName]
                    if {[regexp {^(BUF|HB|INV|CKINV)} $master] || [regexp {(^hold_|_hold_)} [$load getName]]} {
                        lappend later $load
                    }
                }
            }
        }
        set front $later
    }
    return 0
}

# ----------------------------------------------------------------------
# Standard cells and hold cells
# ----------------------------------------------------------------------

foreach mode $modes {
    foreach cause $causes {
        set area($mode,$cause)  0.0
        set count($mode,$cause) 0
    }
}
set cell_area  0.0
set cell_count 0
set named      0
set derived    0
set unknown    {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard_cell $master]} continue
    set cell_size [master_area $master]
    set cell_area [expr {$cell_area + $cell_size}]
    incr cell_count

    set name [$inst getName]
    if {[regexp {^hold_([a-z]+)_([a-z]+)_\d+$} $name -> mode cause]} {
        incr named
    } elseif {[regexp {^[a-z]+_([a-z]+)_hold_\d+$} $name -> mode]} {
        set cause [expr {[reaches_macro $inst] ? "macro" : $mode}]
        incr derived
    } elseif {[regexp {^hold_} $name] || [regexp {^[a-z]+(_[a-z]+)*_hold(_[a-z]+)*_\d+$} $name]} {
        lappend unknown $name
        continue
    } else {
        continue
    }
    if {$mode ni $modes || $cause ni $causes} {
        lappend unknown $name
        continue
    }
    set area($mode,$cause) [expr {$area($mode,$cause) + $cell_size}]
    incr count($mode,$cause)
}

if {$cell_count == 0} {
    measure_error "the database holds no standard cell"
}
if {[llength $unknown]} {
    measure_error "[llength $unknown] hold cells have no mode or cause of the convention, such as [lrange $unknown 0 2]"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts [format "standard cells %d, %.1f um2 (LEF class CORE with a signal pin; macros, taps, fill and decap left out)" \
    $cell_count $cell_area]
puts "hold cells named hold_MODE_CAUSE_N: $named; named STAGE_MODE_hold_N, cause from the fan-out: $derived"
puts ""
puts [format "%-8s %17s %17s %17s %17s %17s" "um2" macro shift capture func total]
foreach cause $causes {
    set total_area($cause)  0.0
    set total_count($cause) 0
}
set hold_area  0.0
set hold_count 0
foreach mode $modes {
    set line [format "%-8s" $mode]
    set mode_area  0.0
    set mode_count 0
    foreach cause $causes {
        append line [format " %9.1f (%5d)" $area($mode,$cause) $count($mode,$cause)]
        set mode_area  [expr {$mode_area + $area($mode,$cause)}]
        incr mode_count $count($mode,$cause)
        set total_area($cause) [expr {$total_area($cause) + $area($mode,$cause)}]
        incr total_count($cause) $count($mode,$cause)
    }
    puts [format "%s %9.1f (%5d)" $line $mode_area $mode_count]
    set hold_area [expr {$hold_area + $mode_area}]
    incr hold_count $mode_count
}
set line [format "%-8s" total]
foreach cause $causes {
    append line [format " %9.1f (%5d)" $total_area($cause) $total_count($cause)]
}
puts [format "%s %9.1f (%5d)" $line $hold_area $hold_count]
set line [format "%-8s" "% area"]
foreach cause $causes {
    append line [format " %9.2f %7s" [expr {100 * $total_area($cause) / $cell_area}] ""]
}
puts [format "%s %9.2f" $line [expr {100 * $hold_area / $cell_area}]]
puts ""

at_most hold_cell_area_share [expr {100 * $hold_area / $cell_area}] $hold_limit_pct % \
    [format "(%d cells, %.1f of %.1f um2)" $hold_count $hold_area $cell_area]
finish
