# ----------------------------------------------------------------------
# check_route.tcl
# Routed database held to the flow's exit checks
# ----------------------------------------------------------------------
# Prints one line a check and exits 1 if any fails. CHECK_CASE names a
# script that breaks the database after it is read; it may define
# case_constraints, run after each mode's constraints, and list the
# checks it is meant to fail in case_checks, so that only those run.
# CHECK_PENDING names the list of open items (default tb/pending).
# A failing item passes only where a pending row's key, which has no
# colon, names it: route_CHECK for a whole check but slack,
# route_constrained_MODE and, for negative slack, route_SIDE_MODE_CORNER
# such as route_hold_func_FF. The row's second field holds the item to
# a figure: the number of problems that it allows, or for slack the
# worst slack in ps. The item fails above the count, below the slack,
# and on a row without its figure. A derivative's keys start with its
# level and a dot, such as replay_egress_compact.route_hold_func_FF.

source flow/common.tcl
source flow/timing.tcl

read_corners
read_db $build_dir/final.odb
set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------

set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "tb/pending"}]
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : $design}]
set key_prefix [expr {$level eq $design ? "" : "$level."}]
# Each row is kept as its key and its second field.
set pending {}
if {[file exists $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        set key [lindex $fields 0]
        if {$key eq "" || [string index $key 0] eq "#" || [string first : $key] >= 0} continue
        lappend pending [list $key [lindex $fields 1]]
    }
    close $channel
}

proc pending_row {item} {
    foreach row $::pending {
        if {[string match [lindex $row 0] $::key_prefix$item]} {
            return $row
        }
    }
    return {}
}

# Empty when the row holds the value to its figure, else the reason
proc beyond_row {row kind value} {
    lassign $row key figure
    if {$kind eq "count"} {
        if {![string is digit -strict $figure]} {
            return "row $key gives no count"
        }
        if {$value > $figure} {
            return "above $key at $figure"
        }
    } else {
        if {![string is double -strict $figure]} {
            return "row $key gives no worst slack"
        }
        if {$value < $figure} {
            return "below $key at $figure ps"
        }
    }
    return ""
}

# Reports ITEM as pending and returns "held" when its row holds COUNT,
# else returns why it fails, which is empty without a row
proc count_held {item count what {examples ""}} {
    set row [pending_row $item]
    if {![llength $row]} {
        return ""
    }
    set reason [beyond_row $row count $count]
    if {$reason ne ""} {
        return ", $reason"
    }
    puts "check: pending $item: $count $what, held to [lindex $row 1]$examples"
    return held
}

# COUNT is the number of problems, which a check such as the router's
# DRC gives apart from its list. The slack check is pended only item by
# item.
set failures 0
proc verdict {check count problems {detail ""}} {
    global failures
    if {!$count && ![llength $problems]} {
        puts "check: pass $check $detail"
        return
    }
    set such_as "such as [lrange $problems 0 2]"
    set reason ""
    if {$check ne "slack"} {
        set reason [count_held route_$check $count problems ", $such_as"]
        if {$reason eq "held"} return
    }
    incr failures
    puts "check: fail $check: $count problems$reason, $such_as"
}

# ----------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------

set case_checks {}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

proc wanted {check} {
    expr {![llength $::case_checks] || $check in $::case_checks}
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# Each macro is fixed, inside the core, on the manufacturing grid and
# clear of every other macro.

if {[wanted macros]} {
    set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
    set core [$block getCoreArea]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} continue
        lappend macros $inst
        set box  [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend problems "$name is off the grid"
        }
    }
    for {set i 0} {$i < [llength $macros]} {incr i} {
        set one [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
            set other [[lindex $macros $j] getBBox]
            if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
                lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    verdict macros [llength $problems] $problems "([llength $macros] macros)"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
# Every supply pin of every instance is on VDD or VSS, and both nets
# pass the grid check.

if {[wanted supplies]} {
    set problems {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend problems "$net: $message"
        }
    }
    verdict supplies [llength $problems] $problems
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

if {[wanted routed]} {
    set problems {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend problems [$net getName]
        }
    }
    set count [llength $problems]
    set opens [count_wiring_faults]
    if {$opens} {
        lappend problems "the wiring check found $opens faults"
        incr count $opens
    }
    verdict routed $count $problems
}

if {[wanted router_drc]} {
    set drc_file $build_dir/check_route_drc.rpt
    drt::check_drc -output_file $drc_file
    set channel [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    verdict router_drc $markers [expr {$markers ? [list "markers in $drc_file"] : {}}]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Each mode is read into a log of its own: a warning that an object was
# not found means a constraint that matches nothing.

proc apply_mode {mode} {
    read_sdc -mode $mode constraints/$mode.sdc
    if {[info procs case_constraints] ne ""} {
        case_constraints $mode
    }
}

# The test modes' scenes are made before the extraction, so that one
# extraction serves every mode and the port budgets see the wires.
proc read_checked {mode} {
    global build_dir problems
    with_output_to_variable text [list apply_mode $mode]
    set channel [open $build_dir/check_route_$mode.sdc.log w]
    puts $channel $text
    close $channel
    foreach line [split $text "\n"] {
        if {[regexp -nocase {not found|matches nothing|no match} $line]} {
            lappend problems "$mode: [string trim $line]"
        }
    }
}

set ::clock_tree_built 1
set problems {}
read_checked func
foreach mode {shift capture} {
    set_mode $mode
    foreach corner $corners {
        define_scene [scene_name $mode $corner] -mode $mode -liberty $liberty($corner)
    }
}
source $platform_dir/setRC.tcl
extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing
foreach mode {shift capture} {
    read_checked $mode
}
if {[wanted constraints_match]} {
    verdict constraints_match [llength $problems] $problems
}

# A mode's row holds its own count of endpoints. A first line without
# a count fails whatever the rows say.
if {[wanted constrained]} {
    set problems {}
    set count 0
    set unread {}
    foreach mode $modes {
        set_mode $mode
        with_output_to_variable text [list check_setup -verbose -unconstrained_endpoints]
        set lines [split [string trim $text] "\n"]
        set first [string trim [lindex $lines 0]]
        if {![regexp -nocase {unconstrained} $first]} continue
        if {![regexp {(\d+) unconstrained endpoint} $first -> endpoints]} {
            lappend unread "$mode: $first"
            continue
        }
        set reason [count_held route_constrained_$mode $endpoints endpoints]
        if {$reason eq "held"} continue
        lappend problems "$mode: $first$reason [lrange $lines 1 3]"
        incr count $endpoints
    }
    if {[llength $unread]} {
        incr failures
        puts "check: fail constrained: no count of endpoints in [join $unread {; }]"
    } else {
        verdict constrained $count $problems
    }
}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------
# Setup in every mode at SS, hold in every mode at every corner.

if {[wanted slack]} {
    set problems {}
    set figures {}
    foreach mode $modes {
        foreach {side corners_checked} [list setup {SS} hold $corners] {
            foreach corner $corners_checked {
                set slack [worst_slack [expr {$side eq "setup" ? "max" : "min"}] [scene_name $mode $corner]]
                if {$slack eq ""} {
                    lappend problems "no ${side} figure for $mode $corner"
                    continue
                }
                set item route_${side}_${mode}_$corner
                lappend figures "$item $slack"
                if {$slack >= 0.0} continue
                set row [pending_row $item]
                if {![llength $row]} {
                    lappend problems "$item $slack ps"
                    continue
                }
                set reason [beyond_row $row slack $slack]
                if {$reason ne ""} {
                    lappend problems "$item $slack ps, $reason"
                } else {
                    puts "check: pending $item: $slack ps, held to [lindex $row 1] ps"
                }
            }
        }
    }
    verdict slack [llength $problems] $problems
    puts "check: slack (ps) [join $figures {, }]"
}

if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all checks met"
