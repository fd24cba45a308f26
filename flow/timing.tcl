# ----------------------------------------------------------------------
# timing.tcl
# Corners, modes, clock arrivals and hold-cell names
# ----------------------------------------------------------------------

set corners {SS TT FF}
set modes   {func shift capture}

# ----------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------
# The func mode takes the corners' own scenes; the test modes get a
# scene per corner when they are read.

proc read_corners {} {
    global corners tech_lef cell_lefs macro_lefs liberty
    define_corners {*}$corners
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    foreach corner $corners {
        foreach lib $liberty($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc scene_name {mode corner} {
    expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# A test mode gets its scenes before its constraints, so that the port
# budgets find the registers' arrivals in them.
proc read_mode {mode} {
    global corners liberty
    if {$mode ne "func"} {
        set_mode $mode
        foreach corner $corners {
            define_scene [scene_name $mode $corner] -mode $mode -liberty $liberty($corner)
        }
    }
    read_sdc -mode $mode constraints/$mode.sdc
}

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------
# Rising-edge arrival at a pin in one scene, early and late.

proc rise_arrivals {pin {scene ""}} {
    set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
    if {![regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at $pin in scene $scene"
    }
    list $early $late
}

# Midway between early and late, as the port budgets count it.
proc rise_arrival {pin {scene ""}} {
    lassign [rise_arrivals $pin $scene] early late
    expr {($early + $late) / 2.0}
}

# Register clock pins of a domain, taken from the func mode: clock
# gates and macros are no registers of the tree.
proc domain_registers {clock} {
    global domain_register_pins
    if {![info exists domain_register_pins($clock)]} {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match ICG* $master] || [string match fake* $master]} continue
            lappend pins [get_full_name $pin]
        }
        set domain_register_pins($clock) $pins
    }
    return $domain_register_pins($clock)
}

# The mean over an even sample of at most 400 registers.
proc mean_register_arrival {pins scene} {
    set step [expr {max(1, [llength $pins] / 400)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set total [expr {$total + [rise_arrival [lindex $pins $index] $scene]}]
        incr count
    }
    expr {$total / $count}
}

# ----------------------------------------------------------------------
# Hold-cell names
# ----------------------------------------------------------------------
# Every hold cell is named hold_MODE_CAUSE_N. A cell whose fan-out
# reaches a macro input through buffers and other hold cells is of the
# cause macro; any other takes the cause given, by default its mode.

proc reaches_macro {inst} {
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set later {}
        foreach driver $front {
            set output [$driver findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            foreach sink [[$output getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                set load [$sink getInst]
                if {[$load isBlock]} {
                    return 1
                }
                if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]] || [string match hold_* [$load getName]]} {
                    lappend later $load
                }
            }
        }
        set front $later
    }
    return 0
}

proc name_hold_cells {before mode {cause ""}} {
    if {$cause eq ""} {
        set cause $mode
    }
    set next [dict create]
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(hold_[a-z]+_[a-z]+)_(\d+)$} $name -> prefix number]} {
            if {![dict exists $next $prefix] || [dict get $next $prefix] <= $number} {
                dict set next $prefix [expr {$number + 1}]
            }
        }
        if {![dict exists $before $name]} {
            lappend added $inst
        }
    }
    foreach inst $added {
        set prefix [expr {[reaches_macro $inst] ? "hold_${mode}_macro" : "hold_${mode}_$cause"}]
        if {![dict exists $next $prefix]} {
            dict set next $prefix 0
        }
        $inst rename ${prefix}_[dict get $next $prefix]
        dict incr next $prefix
    }
    puts "named [llength $added] hold cells of mode $mode"
    return [llength $added]
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

proc worst_slack {side scene} {
    set options [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    with_output_to_variable text [list report_checks -path_delay $side {*}$options -format slack_only]
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {^\S+\s+(-?[0-9.]+)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc report_scenes {file} {
    global modes corners
    set channel [open $file w]
    puts $channel [format "%-8s %-6s %12s %12s" mode corner "setup (ps)" "hold (ps)"]
    foreach mode $modes {
        foreach corner $corners {
            set scene [scene_name $mode $corner]
            if {[catch {get_scenes $scene}] || [llength [get_scenes $scene]] == 0} continue
            set line [format "%-8s %-6s %12s %12s" $mode $corner [worst_slack max $scene] [worst_slack min $scene]]
            puts $channel $line
            puts "timing: $line"
        }
    }
    close $channel
}

# Spread and insertion delay over every sink of each domain, macro clock
# pins included, late, in a session that holds the SS views alone.
proc report_domain_trees {macro_pins file} {
    set channel [open $file w]
    puts $channel [format "%-6s %8s %12s %12s %10s" domain sinks "first (ps)" "last (ps)" "skew (ps)"]
    dict for {domain pins} $macro_pins {
        set arrivals {}
        foreach pin [concat [domain_registers clk_$domain] $pins] {
            lappend arrivals [lindex [rise_arrivals $pin] 1]
        }
        set first [tcl::mathfunc::min {*}$arrivals]
        set last  [tcl::mathfunc::max {*}$arrivals]
        set line [format "%-6s %8d %12.1f %12.1f %10.1f" $domain [llength $arrivals] $first $last [expr {$last - $first}]]
        puts $channel $line
        puts "clock tree: $line"
    }
    close $channel
}
