# ----------------------------------------------------------------------
# trace.tcl
# Buffer trees and register ends of a net
# ----------------------------------------------------------------------

proc sequential_master {name} {
    regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Input pins on the buffer tree of a register's QN, each with the
# polarity of the register's value there (1 true, 0 complement)
proc tree_loads {register} {
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL"} {
        error "trace: no register $register"
    }
    set front [list [list [[$inst findITerm QN] getNet] 0]]
    set loads {}
    while {[llength $front]} {
        lassign [lindex $front 0] net polarity
        set front [lrange $front 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
                lappend front [list [output_net $load] $next]
            } else {
                lappend loads [list $iterm $polarity]
            }
        }
    }
    return $loads
}

# Registers (by name without bit and type) and ports that a pin reaches
# through logic. A register pin reaches its own register, unless it is
# the scan input, which reaches nothing of the function.
proc load_ends {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[sequential_master $master]} {
        if {[[$iterm getMTerm] getName] in {SI SE}} {
            return {}
        }
        regsub {(\\?\[|\$).*} [$inst getName] {} base
        return [list $base]
    }
    set seen [dict create [$inst getName] 1]
    set ends [dict create]
    set front [list $inst]
    while {[llength $front]} {
        set gate [lindex $front 0]
        set front [lrange $front 1 end]
        set net [output_net $gate]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            dict set ends "port [$bterm getName]" 1
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set next [$sink getInst]
            if {[sequential_master [[$next getMaster] getName]]} {
                if {[[$sink getMTerm] getName] in {SI SE}} continue
                regsub {(\\?\[|\$).*} [$next getName] {} base
                dict set ends $base 1
                continue
            }
            if {[dict exists $seen [$next getName]]} continue
            dict set seen [$next getName] 1
            lappend front $next
        }
    }
    return [dict keys $ends]
}

# Where a tree splits: for the pin of a load on the tree, whether every
# register it reaches matches one of the patterns (inside), none does
# (outside), or both (mixed). A mixed buffer gives the highest pins below
# it whose subtrees are wholly inside, each with its polarity, so that a
# patch net can take over whole branches with their buffers.
proc classify_pin {iterm polarity patterns} {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && ![sequential_master $master]} {
        set next [expr {[string match INV* $master] ? !$polarity : $polarity}]
        set statuses {}
        set below {}
        foreach sink [[output_net $load] getITerms] {
            if {![$sink isInputSignal]} continue
            lassign [classify_pin $sink $next $patterns] status cuts
            lappend statuses $status
            if {$status eq "inside"} {
                lappend below [list $sink $next]
            } elseif {$status eq "mixed"} {
                lappend below {*}$cuts
            }
        }
        if {[llength $statuses] && [lsort -unique $statuses] eq "inside"} {
            return [list inside {}]
        }
        if {[llength $below] == 0} {
            return [list outside {}]
        }
        return [list mixed $below]
    }
    set inside 0
    set outside 0
    foreach end [load_ends $iterm] {
        set match 0
        foreach pattern $patterns {
            if {[regexp $pattern $end]} {
                set match 1
            }
        }
        if {$match} { incr inside } else { incr outside }
    }
    if {$inside && $outside} {
        error "trace: [$load getName]/[[$iterm getMTerm] getName] reaches both the patched and other registers"
    }
    return [list [expr {$inside ? "inside" : "outside"}] {}]
}

# The pins to move for a register's QN tree
proc tree_cuts {register patterns} {
    set inst [[ord::get_db_block] findInst $register]
    if {$inst eq "NULL"} {
        error "trace: no register $register"
    }
    set cuts {}
    foreach sink [[[$inst findITerm QN] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        lassign [classify_pin $sink 0 $patterns] status below
        if {$status eq "inside"} {
            lappend cuts [list $sink 0]
        } elseif {$status eq "mixed"} {
            lappend cuts {*}$below
        }
    }
    return $cuts
}
