# ----------------------------------------------------------------------
# scan.tcl
# Scan register swap and chain stitching by location
# ----------------------------------------------------------------------
# The layout tools have no scan commands for this kit, so both steps
# edit the database directly.

source constraints/scan_chains.tcl

set scan_chain_count 32
set scan_band_height 10.0

# Synchronizer and reset synchronizer stages keep their plain registers.
set scan_excluded {sync_stage[12]|reset_stage[12]}

# ----------------------------------------------------------------------
# Register swap
# ----------------------------------------------------------------------
# DFFHQN and SDFH share D, CLK and QN, so each register is rebuilt on the
# scan master under its own name, with SE on scan_en. SI stays open
# until the chains are stitched.

proc scan_replace_registers {} {
    global scan_masters scan_excluded
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]

    foreach {plain scan} $scan_masters {
        set scan_of($plain) [$db findMaster $scan]
    }

    set swapped 0
    set kept    {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set name   [$inst getName]
        if {[regexp $scan_excluded $name]} {
            lappend kept $name
            continue
        }
        if {![info exists scan_of($master)]} {
            if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
                error "scan: $name is a $master, which has no scan master"
            }
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scanned [odb::dbInst_create $block $scan_of($master) $name]
        foreach {pin net} $connections {
            [$scanned findITerm $pin] connect $net
        }
        [$scanned findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped registers swapped, [llength $kept] synchronizer stages kept"
    return $swapped
}

# ----------------------------------------------------------------------
# Clock domain of a register
# ----------------------------------------------------------------------
# Walks back from the clock pin through clock gates and buffers to the
# domain's clock mux, whose instance name gives the domain.

proc scan_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        if {[regexp {u_clock_mux_([a-z]+)} [$source getName] -> domain]} {
            return $domain
        }
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------
# Chain shares
# ----------------------------------------------------------------------
# Largest remainder, with at least one chain a domain.

proc scan_shares {counts} {
    global scan_chain_count
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set given 0
    set rests {}
    foreach {domain count} $counts {
        set exact [expr {double($scan_chain_count) * $count / $total}]
        set share [expr {max(1, int($exact))}]
        dict set shares $domain $share
        incr given $share
        lappend rests [list $domain [expr {$exact - int($exact)}]]
    }
    foreach rest [lsort -real -decreasing -index 1 $rests] {
        if {$given >= $scan_chain_count} break
        dict incr shares [lindex $rest 0]
        incr given
    }
    return $shares
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
# The registers of each domain are ordered along horizontal bands,
# alternately left to right and right to left, and the order is cut into
# that domain's chains. SDFH has only QN, so every link inverts; an odd
# chain ends in an inverter, so that each scan_out repeats its scan_in.

proc scan_stitch_chains {record} {
    global scan_masters scan_chains scan_band_height scan_chain_count
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set units [$block getDefUnits]

    set scanned {}
    foreach {plain scan} $scan_masters {
        lappend scanned $scan
    }
    set members [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scanned} continue
        set domain [scan_domain $inst]
        if {$domain eq ""} {
            error "scan: no clock mux found behind [$inst getName]"
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band_height * $units))}]
        set along [expr {$band % 2 ? -$x : $x}]
        dict lappend members $domain [list $band $along $inst]
    }

    set counts [dict create]
    foreach domain {core nrx ltx ring} {
        dict set counts $domain [llength [dict get $members $domain]]
    }
    set shares [scan_shares $counts]
    set next 0
    set needed {}
    foreach domain {core nrx ltx ring} {
        lappend needed $domain [list $next [expr {$next + [dict get $shares $domain] - 1}]]
        incr next [dict get $shares $domain]
    }
    foreach {domain wanted} $needed {
        if {$scan_chains($domain) ne $wanted} {
            error "scan: the register counts $counts need the chains $needed in constraints/scan_chains.tcl"
        }
    }

    set inverter [$db findMaster INVx1_ASAP7_75t_R]
    set file [open $record w]
    puts $file "chain\tdomain\tlength\tregister"
    foreach domain {core nrx ltx ring} {
        set order [lsort -integer -index 0 [lsort -integer -index 1 [dict get $members $domain]]]
        lassign $scan_chains($domain) first last
        set chains [expr {$last - $first + 1}]
        set total  [llength $order]
        for {set chain $first} {$chain <= $last} {incr chain} {
            set part  [expr {$chain - $first}]
            set start [expr {$part * $total / $chains}]
            set stop  [expr {($part + 1) * $total / $chains - 1}]
            set links [lrange $order $start $stop]

            set port [$block findBTerm "scan_in\[$chain\]"]
            set net  [$port getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in_net_$chain"]
                $port connect $net
            }
            foreach link $links {
                set inst [lindex $link 2]
                [$inst findITerm SI] connect $net
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
                    $output connect $net
                }
                puts $file "$chain\t$domain\t[llength $links]\t[$inst getName]"
            }

            if {[llength $links] % 2} {
                set invert [odb::dbInst_create $block $inverter "scan_out_invert_$chain"]
                $invert setLocation {*}[[lindex $links end 2] getLocation]
                $invert setPlacementStatus PLACED
                [$invert findITerm A] connect $net
                set net [odb::dbNet_create $block "scan_out_net_$chain"]
                [$invert findITerm Y] connect $net
            }

            set port [$block findBTerm "scan_out\[$chain\]"]
            set tied [$port getNet]
            $port disconnect
            $port connect $net
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && [$tied getBTermCount] == 0} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[$tied getITermCount] == 0 && [$tied getBTermCount] == 0} {
                odb::dbNet_destroy $tied
            }
        }
    }
    close $file
    puts "scan: $scan_chain_count chains stitched, [join [lmap {domain count} $counts {string cat $domain " " $count}] {, }] registers"
}
