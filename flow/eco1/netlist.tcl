# ----------------------------------------------------------------------
# netlist.tcl
# Replay cancel patch on release 1.0's final database
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/eco1/trace.tcl

read_views SS
read_db $::env(ECO1_START)

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $build_dir/netlist_reports
file mkdir $reports

# ----------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------
# The patch module is synthesized on its own. Each of its cells becomes
# eco_cancel_N, each inner wire eco_cancel_WIRE, and each output a net of
# its own name.

proc read_patch {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set cells {}
    foreach statement [split $text ";"] {
        if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> master name pins]} continue
        set connections {}
        foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
            lappend connections $pin [string trim $net]
        }
        lappend cells [list $master $name $connections]
    }
    if {[llength $cells] == 0} {
        error "netlist: no cells in $file"
    }
    return $cells
}

# QN of one register of window_control, which holds the complement
proc register_complement {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "netlist: no register $name"
    }
    set pin [$inst findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "netlist: $name has no QN net"
    }
    return [$pin getNet]
}

set inputs [dict create]
dict set inputs valid_n     [register_complement {u_window_control.issued_valid$_SDFF_PP0_}]
dict set inputs selective_n [register_complement {u_window_control.issued_selective$_SDFF_PP0_}]
dict set inputs timer_n     [register_complement {u_window_control.issued_timer$_SDFF_PP0_}]
for {set bit 0} {$bit <= 8} {incr bit} {
    dict set inputs "seq_n\[$bit\]"    [register_complement "u_window_control.issued_seq\[$bit\]\$_SDFF_PP0_"]
    dict set inputs "oldest_n\[$bit\]" [register_complement "u_window_control.oldest_q\[$bit\]\$_SDFFE_PP0P_"]
}

# The registers that the patch reads drive paths of the scheduler and a
# scan output port with little slack, so the patch reads each through a
# buffer of its own beside the register, which keeps the patch's pins and
# wires off their QN.
foreach name [dict keys $inputs] {
    if {$name eq "valid_n"} continue
    set net [dict get $inputs $name]
    set register ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set register [$iterm getInst]
        }
    }
    regsub -all {\W} $name {} plain
    set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco_input_buffer_$plain]
    set buffered [odb::dbNet_create $block eco_input_$plain]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffered
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
    dict set inputs $name $buffered
}

proc patch_net {name} {
    global inputs block
    if {[dict exists $inputs $name]} {
        return [dict get $inputs $name]
    }
    set net_name [expr {[regexp {^_} $name] ? "eco_cancel$name" : "eco_$name"}]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    return $net
}

set added {}
foreach inst [$block getInsts] {
    if {[string match eco_input_* [$inst getName]]} {
        lappend added $inst
    }
}
set index 0
foreach cell [read_patch $::env(ECO1_PATCH_NETLIST)] {
    lassign $cell master_name name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "netlist: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master eco_cancel_$index]
    incr index
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "netlist: $master_name has no pin $pin"
        }
        $iterm connect [patch_net $net_name]
    }
    lappend added $inst
}
# Issue gates
# tx_issue and its complement each come from a gate of their own beside
# their loads, with issued_valid's complement and the cancel as inputs.
foreach {name master output} {
    eco_issue_gate   NOR2x2_ASAP7_75t_L eco_tx_issue
    eco_issue_gate_n OR2x4_ASAP7_75t_L  eco_tx_issue_n
} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm A] connect [dict get $inputs valid_n]
    [$inst findITerm B] connect [patch_net cancel]
    [$inst findITerm Y] connect [odb::dbNet_create $block $output]
    lappend added $inst
}
global_connect
puts "netlist: [llength $added] patch cells added"

# ----------------------------------------------------------------------
# Loads moved to the patch
# ----------------------------------------------------------------------
# In the RTL the issue stage and the gearbox take tx_issue, and the event
# registers of the replay counters take the gated events. Every other load
# of these registers keeps its net.

set issue_ends {^u_line_gearbox\.(tx_ready|owed_change|issue_seen|pending_flits|hold_issue)$
                ^u_replay_buffer\.issue_(valid_q|seq_q|kind_q|replay_q)$}
set event_ends {^u_control_registers\.events$}

set touched [dict create]
set moved 0
foreach {register ends true_net complement_net} [list \
        {u_window_control.issued_valid$_SDFF_PP0_}     $issue_ends eco_tx_issue eco_tx_issue_n \
        {u_window_control.issued_selective$_SDFF_PP0_} $event_ends {}           eco_selective_event_n \
        {u_window_control.issued_timer$_SDFF_PP0_}     $event_ends {}           eco_timer_event_n] {
    set cuts [tree_cuts $register $ends]
    while {[llength $cuts]} {
        lassign [lindex $cuts 0] iterm polarity
        set cuts [lrange $cuts 1 end]
        set load [$iterm getInst]
        set where "[$load getName]/[[$iterm getMTerm] getName]"
        set target [expr {$polarity ? $true_net : $complement_net}]

        # The events come in one polarity, so a branch that wants the
        # other is taken below its first buffer or inverter.
        if {$target eq ""} {
            set master [[$load getMaster] getName]
            if {![regexp {^(BUF|INV)} $master]} {
                error "netlist: $where takes the true event, which the patch does not give"
            }
            set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
            foreach sink [[output_net $load] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend cuts [list $sink $next]
                }
            }
            continue
        }
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect [$block findNet $target]
        dict set touched $target 1
        incr moved
        puts "netlist: $where moved to $target"
    }
}
puts "netlist: $moved pins moved"

# ----------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------
# The compare stands at the middle of the registers it reads, so that
# its inner wires stay short. A cell that drives one of the patch's
# outputs stands at the middle of the pins that it drives, so that the
# long wire comes before it. The placement stage moves every patch cell
# into free sites.

proc middle {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set register_points {}
dict for {name net} $inputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend register_points [[$iterm getInst] getLocation]
        }
    }
}
set compare_middle [middle $register_points]

set outputs {eco_tx_issue eco_tx_issue_n eco_selective_event_n eco_timer_event_n}
foreach inst $added {
    if {[string match eco_input_* [$inst getName]]} continue
    set place $compare_middle
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] 1
        if {[$iterm isOutputSignal] && [$net getName] in $outputs} {
            set points {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![string match eco_* [[$other getInst] getName]]} {
                    lappend points [[$other getInst] getLocation]
                }
            }
            set place [middle $points]
        }
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------
# The compare and the gates by the loads stand about 100 um apart, and a
# patch cell cannot drive that wire. Sinks farther than the repeater
# pitch from the driver take a chain of repeaters along the line to
# their middle, one a pitch.

set repeater_master [$db findMaster BUFx4_ASAP7_75t_L]
set pitch [expr {30 * [$block getDefUnits]}]
set repeaters 0

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![regexp {^eco_(cancel|issue)} [$driver getName]]} continue
    set from [$driver getLocation]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [distance $from [[$iterm getInst] getLocation]] > $pitch} {
            lappend far $iterm
        }
    }
    if {[llength $far] == 0} continue
    set to [middle [lmap iterm $far { [$iterm getInst] getLocation }]]
    set stages [expr {int(ceil(double([distance $from $to]) / $pitch)) - 1}]
    set stages [expr {max(1, $stages)}]
    set feed $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set name eco_repeater_$repeaters
        incr repeaters
        set inst [odb::dbInst_create $block $repeater_master $name]
        set out [odb::dbNet_create $block ${name}_out]
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $out
        set share [expr {double($stage) / ($stages + 1)}]
        $inst setLocation [expr {int([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                          [expr {int([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
        $inst setPlacementStatus PLACED
        lappend added $inst
        dict set touched [$out getName] 1
        set feed $out
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $feed
    }
}
global_connect
puts "netlist: $repeaters repeaters added"

set channel [open $build_dir/netlist_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "netlist: [dict size $touched] nets touched"

write_db $build_dir/netlist.odb
