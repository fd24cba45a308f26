# ----------------------------------------------------------------------
# report_clock_trees.tcl
# Skew and insertion delay of the functional clock trees
# ----------------------------------------------------------------------
# Arrivals are the rising-edge arrivals at every sink of a domain, late,
# at SS in func mode as constraints/func.sdc sets it up (derates kept),
# with propagated clocks. Skew is the latest minus the earliest sink of
# the domain, macro clock pins included, so it is a global figure and
# not the launch-capture skew that report_clock_skew gives.
# Parasitics come from MEASURE_SPEF if it is set, else from extraction
# of a routed database, else from the placement. MEASURE_SPARES names
# spare registers, which are left out.

set measure_name report_clock_trees
source scripts/measure_common.tcl

set skew_limit_ps    60.0
set latency_limit_ps 380.0
set domains          {clk_core clk_nrx clk_ltx clk_ring}
set sdc_file         [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]

# Clock pins of the macros; a macro not listed here cannot be measured.
set macro_clock_pins(fakeram7_256x256)  {clk}
set macro_clock_pins(fakeregfile_64x64) {wclk rclk}

set block [open_database]

# ----------------------------------------------------------------------
# Liberty at SS for every flavour in the database
# ----------------------------------------------------------------------

set flavours {}
set macros   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && $flavour ni $flavours} {
        lappend flavours $flavour
    }
    if {[$inst isBlock] && $master ni $macros} {
        lappend macros $master
    }
}
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set files [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*.lib*]
        if {[llength $files] != 1} {
            measure_error "no single SS Liberty file for ${group} ${flavour}VT ($files)"
        }
        read_liberty [lindex $files 0]
    }
}
foreach master $macros {
    if {![info exists macro_clock_pins($master)]} {
        measure_error "the clock pins of macro $master are not known"
    }
    read_liberty $library_dir/$master.lib
}

# ----------------------------------------------------------------------
# Mode and parasitics
# ----------------------------------------------------------------------

if {![file isfile $sdc_file]} {
    measure_error "$sdc_file does not exist"
}
if {[catch {read_sdc $sdc_file} message]} {
    measure_error "$sdc_file cannot be read ($message)"
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Sinks: register clock pins and the macros' clock pins.
set sinks [all_registers -clock_pins]
set macro_pins [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[info exists macro_clock_pins($master)]} {
        foreach name $macro_clock_pins($master) {
            set pin [get_pins "[get_full_name [sta::find_instance [$inst getName]]]/$name"]
            if {$pin eq ""} {
                measure_error "[$inst getName] has no pin $name"
            }
            lappend sinks $pin
            dict set macro_pins [get_full_name $pin] 1
        }
    }
}
set sinks [lsort -unique $sinks]

# Spare registers, named by the patterns of MEASURE_SPARES, hang on no
# tree, since their clock pins are tied, and are left out.
if {[info exists ::env(MEASURE_SPARES)] && $::env(MEASURE_SPARES) ne ""} {
    set kept {}
    set spares 0
    foreach pin $sinks {
        set name [get_full_name [get_cells -of_objects $pin]]
        set spare 0
        foreach pattern $::env(MEASURE_SPARES) {
            if {[string match $pattern $name]} {
                set spare 1
            }
        }
        if {$spare} {
            incr spares
        } else {
            lappend kept $pin
        }
    }
    set sinks $kept
    puts "$measure_name: $spares spare register clock pins left out"
}
if {![dict size $macro_pins]} {
    measure_error "the database holds no macro clock pin"
}

set unplaced {}
set unrouted 0
foreach pin $sinks {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {[llength $unplaced]} {
    measure_error "[llength $unplaced] sinks are not placed, such as [lrange $unplaced 0 2]"
}

if {[info exists ::env(MEASURE_SPEF)] && $::env(MEASURE_SPEF) ne ""} {
    if {![file isfile $::env(MEASURE_SPEF)]} {
        measure_error "$::env(MEASURE_SPEF) does not exist"
    }
    if {[catch {read_spef $::env(MEASURE_SPEF)} message]} {
        measure_error "$::env(MEASURE_SPEF) cannot be read ($message)"
    }
    set parasitics "SPEF $::env(MEASURE_SPEF)"
} elseif {$unrouted == 0} {
    # The timing extraction feeds the timer directly.
    if {[catch {extract_for_timing -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
        measure_error "the routed wires cannot be extracted ($message)"
    }
    set parasitics "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement ($unrouted sink nets unrouted)"
}
puts "parasitics: $parasitics; mode: $sdc_file; corner: SS; arrivals: rising edge, late"

# ----------------------------------------------------------------------
# Arrival at every sink
# ----------------------------------------------------------------------

foreach domain $domains {
    set arrivals($domain) {}
}
set unclocked  {}
set unmeasured {}
foreach pin $sinks {
    set functional {}
    foreach clock [get_property $pin clocks] {
        if {[get_full_name $clock] in $domains} {
            lappend functional [get_full_name $clock]
        }
    }
    if {![llength $functional]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        lappend unmeasured [get_full_name $pin]
        continue
    }
    set arrival [expr {1e12 * [$path arrival]}]
    set name [get_full_name $pin]
    foreach clock $functional {
        lappend arrivals($clock) [list $arrival $name [dict exists $macro_pins $name]]
    }
}
if {[llength $unmeasured]} {
    measure_error "[llength $unmeasured] sinks have no arrival, such as [lrange $unmeasured 0 2]"
}
if {[llength $unclocked]} {
    measure_error "[llength $unclocked] sinks get no functional clock, such as [lrange $unclocked 0 2]"
}

# ----------------------------------------------------------------------
# Report by domain
# ----------------------------------------------------------------------

foreach domain $domains {
    if {![llength $arrivals($domain)]} {
        measure_error "$domain reaches no sink"
    }
    set sorted   [lsort -real -index 0 $arrivals($domain)]
    set earliest [lindex $sorted 0]
    set latest   [lindex $sorted end]
    set macro_sinks [lsearch -all -inline -exact -index 2 $sorted 1]
    set skew     [expr {[lindex $latest 0] - [lindex $earliest 0]}]

    puts ""
    puts [format "%s: %d sinks (%d macro clock pins), arrival %.1f to %.1f ps" $domain \
        [llength $sorted] [llength $macro_sinks] [lindex $earliest 0] [lindex $latest 0]]
    if {[llength $macro_sinks]} {
        puts [format "  macro pins    %.1f to %.1f ps (%s to %s)" \
            [lindex $macro_sinks 0 0] [lindex $macro_sinks end 0] [lindex $macro_sinks 0 1] [lindex $macro_sinks end 1]]
    }

    # Worst pairs among the five latest and the five earliest sinks
    set pairs {}
    foreach late [lrange $sorted end-4 end] {
        foreach early [lrange $sorted 0 4] {
            if {[lindex $late 1] ne [lindex $early 1]} {
                lappend pairs [list [expr {[lindex $late 0] - [lindex $early 0]}] $late $early]
            }
        }
    }
    foreach pair [lrange [lsort -real -decreasing -index 0 $pairs] 0 4] {
        lassign $pair difference late early
        puts [format "  pair %7.1f ps  %s (%.1f)  -  %s (%.1f)" $difference \
            [lindex $late 1] [lindex $late 0] [lindex $early 1] [lindex $early 0]]
    }

    at_most ${domain}_skew $skew $skew_limit_ps ps
    at_most ${domain}_insertion_delay [lindex $latest 0] $latency_limit_ps ps "([lindex $latest 1])"
}

puts ""
finish
