# ----------------------------------------------------------------------
# measure_common.tcl
# Database reading and verdicts of the measurement scripts
# ----------------------------------------------------------------------
# A script sets measure_name and sources this file. The database comes
# from MEASURE_DB. A script ends with 0 when every figure is within its
# limit, 1 when one is not, and 2 when a figure cannot be measured.

source flow/platform.tcl
source $::env(LAYOUT_HOOKS)

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set measure_failures 0

proc measure_error {message} {
    puts "$::measure_name: ERROR cannot measure: $message"
    exit 2
}

proc open_database {} {
    if {![info exists ::env(MEASURE_DB)] || $::env(MEASURE_DB) eq ""} {
        measure_error "no database given in MEASURE_DB"
    }
    set path $::env(MEASURE_DB)
    if {![file isfile $path]} {
        measure_error "$path does not exist"
    }
    if {[catch {read_db $path} message]} {
        measure_error "$path cannot be read ($message)"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        measure_error "$path holds no block"
    }
    puts "$::measure_name: [$block getName] in $path"
    return $block
}

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------
# A standard cell has LEF class CORE and a signal pin. Taps (CORE
# WELLTAP), fill and decap (CORE SPACER, supply pins only) and macros
# (BLOCK) are not standard cells. Tie cells are.

proc is_standard_cell {master} {
    if {![string match CORE* [$master getType]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

proc is_tap {master} {
    expr {[$master getType] eq "CORE_WELLTAP"}
}

proc master_area {master} {
    set units [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}
}

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

proc at_most {figure value limit unit {detail ""}} {
    if {![string is double -strict $value]} {
        measure_error "$figure gave no number ($value)"
    }
    set status [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr ::measure_failures
    }
    puts [format "%-28s %10.2f %-4s limit %8.2f %-4s %s %s" \
        $figure $value $unit $limit $unit $status $detail]
}

proc within {figure value low high unit {detail ""}} {
    if {![string is double -strict $value]} {
        measure_error "$figure gave no number ($value)"
    }
    set status [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr ::measure_failures
    }
    puts [format "%-28s %10.2f %-4s limit %8.2f to %.2f %-4s %s %s" \
        $figure $value $unit $low $high $unit $status $detail]
}

proc finish {} {
    if {$::measure_failures} {
        puts "$::measure_name: FAIL ($::measure_failures figures outside their limits)"
        exit 1
    }
    puts "$::measure_name: PASS"
    exit 0
}
