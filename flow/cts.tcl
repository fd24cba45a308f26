# ----------------------------------------------------------------------
# cts.tcl
# Clock trees, macro clock pins and setup repair
# ----------------------------------------------------------------------
# The tree is built with the SS views alone, the corner of its limits.
# Hold repair at every corner follows in a session of its own.

source flow/common.tcl
source flow/timing.tcl

read_views SS
read_db $build_dir/place.odb
read_sdc constraints/func.sdc
# scan_en is held low in the func mode, and repair leaves the nets of
# held ports alone. It is freed here so that its net gets buffered.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set units [$block getDefUnits]
set domains {core nrx ltx ring}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# Placement repair took some port buffers out. Every signal port gets a
# lone buffer again, and the setup repairs from here on keep buffers.

proc lone_buffer {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return 0
    }
    regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]
}

set clock_ports {clk_core clk_nrx clk_ltx clk_ring tclk}
set before [cell_names]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
        if {[$net getITermCount] == 0 || [lone_buffer $net]} continue
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name port_input -net_name port_input
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set master [[$driver getInst] getMaster]
        if {[regexp {^(BUF|HB)} [$master getName]] && [$net getITermCount] == 1} continue
        insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
            -buffer_name port_output -net_name port_output
    }
}
name_new_cells $before cts_all_port

# ----------------------------------------------------------------------
# Test mode nets
# ----------------------------------------------------------------------
# test_mode and its complement are held by case analysis, so repair
# leaves their nets alone, and their slew at the clock muxes broke the
# limit. Their drivers are made strong enough for the whole net.

set strong(BUF) BUFx12f_ASAP7_75t_R
set strong(INV) INVx8_ASAP7_75t_R
foreach domain $domains {
    set mux [$block findInst u_clock_mux_${domain}.u_mux]
    foreach pin {A2 B2} {
        set driver [[[$mux findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
            $inst swapMaster [[ord::get_db] findMaster $strong($kind)]
        }
    }
}
detailed_placement

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder puts SRAMs on a macro tree of their own, clocked well
# apart from the registers. Their clock pins are taken off before the
# tree and hung on the register tree afterwards.

foreach domain $domains {
    set mux_output [[$block findInst u_clock_mux_${domain}.u_mux] findITerm Y]
    set domain_of([[$mux_output getNet] getName]) $domain
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net_name [[$iterm getNet] getName]
        if {![info exists domain_of($net_name)]} {
            error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not on a domain clock ($net_name)"
        }
        lappend macro_clock_pins [list $iterm $domain_of($net_name)]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the domain clocks"

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------
# The core tree spans the die. With LVT BUFx12 cells it came out about
# 160 ps shorter at SS than with RVT ones, and SLVT cells shorten it
# again. SLVT stays barred for every other step. Gate clones are barred
# so that every domain keeps its one clock mux and clock gates.
# Leaf clusters of 40 um keep the leaf nets in the slice channels short,
# and the larger buffers let the upper levels be sized by their load.

set clock_cells [lmap cell {BUFx12 BUFx16f BUFx24 BUFx6f BUFx12f} { string cat ${cell}_ASAP7_75t_$clock_flavour }]
unset_dont_use $clock_cells

# Clock muxes and clock gates take their SLVT twins
set clock_gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach inst [concat [lmap domain $domains { $block findInst u_clock_mux_${domain}.u_mux }] $clock_gates] {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_$clock_flavour twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
}

set before [cell_names]
clock_tree_synthesis \
    -buf_list                     [lrange $clock_cells 0 2] \
    -root_buf                     BUFx16f_ASAP7_75t_$clock_flavour \
    -sink_clustering_size         32 \
    -sink_clustering_max_diameter 40 \
    -max_skew                     40 \
    -no_gate_clones
name_new_cells $before cts_all_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------
# A macro clock pin loads its net like 25 register pins, so each gets a
# buffer of its own beside the pin. That buffer joins the input net of
# the nearest leaf buffer, so it stands at the leaf level and its pin
# arrives with the registers or a little before them. Advancing the
# macro clock eases hold at the macro inputs; the advance stays small
# because skew counts the macro pins too. One round of sizing then
# moves each pin towards the wanted advance.

set macro_advance 15.0
set buffer_sizes  [lmap cell {BUFx6f BUFx12f BUFx16f BUFx24} { string cat ${cell}_ASAP7_75t_$clock_flavour }]

proc leaf_buffers {domain} {
    set block [ord::get_db_block]
    set front [list [[[$block findInst u_clock_mux_${domain}.u_mux] findITerm Y] getNet]]
    set leaves {}
    while {[llength $front]} {
        set later {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match cts_all_tree_* [$inst getName]]} continue
                set output [[$inst findITerm Y] getNet]
                set registers 0
                foreach sink [$output getITerms] {
                    if {[[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
                        incr registers
                    }
                }
                if {$registers} {
                    lappend leaves $inst
                }
                lappend later $output
            }
        }
        set front $later
    }
    return $leaves
}

proc macro_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

foreach domain $domains {
    set leaves($domain) [leaf_buffers $domain]
    puts [format "cts: %s tree alone, registers at %.1f ps at SS" $domain \
        [mean_register_arrival [domain_registers clk_$domain] ""]]
}

# A macro pin farther than CTS_MACRO_HOP um from every leaf of its domain
# hangs one level up, on the input net of that leaf's driver, so that the
# long wire to it starts earlier. The far pins on one such net then share
# one buffer at their middle, so that the net carries one long branch and
# not one for each pin.
set macro_hop 1e9
if {[info exists ::env(CTS_MACRO_HOP)] && $::env(CTS_MACRO_HOP) ne ""} {
    set macro_hop $::env(CTS_MACRO_HOP)
}
set far_pins [dict create]

# The macro pins of the instances that CTS_MACRO_BRANCH names, in the
# core domain, get a branch of their own from the root: a chain of buffers
# from the core mux to the pins' middle, as long as their wanted arrival
# needs.
set branch_prefix ""
if {[info exists ::env(CTS_MACRO_BRANCH)]} {
    set branch_prefix $::env(CTS_MACRO_BRANCH)
}
set branch_pins {}

set before [cell_names]
set macro_buffers {}
foreach entry $macro_clock_pins {
    lassign $entry iterm domain
    lassign [$iterm getAvgXY] found x y
    if {$branch_prefix ne "" && $domain eq "core" && [string match "${branch_prefix}*" [[$iterm getInst] getName]]} {
        set root_net [[[$block findInst u_clock_mux_core.u_mux] findITerm Y] getNet]
        foreach sink [$root_net getITerms] {
            if {[$sink isInputSignal] && [string match cts_all_tree_* [[$sink getInst] getName]]} {
                set root_buffer [$sink getInst]
                set root_net [[$root_buffer findITerm Y] getNet]
                break
            }
        }
        $iterm connect $root_net
        insert_buffer -buffer_cell [lindex $buffer_sizes 1] -load_pins [get_pins [macro_pin_name $iterm]] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name macro_clock -net_name macro_clock
        lappend macro_buffers [list $iterm $domain]
        lappend branch_pins [list [[[[$iterm getNet] getFirstOutput] getInst] getName] $x $y]
        continue
    }
    set nearest ""
    set nearest_distance 1e12
    foreach leaf $leaves($domain) {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest_distance $distance
            set nearest $leaf
        }
    }
    set net [[$nearest findITerm A] getNet]
    set far 0
    if {$nearest_distance > $macro_hop * $units} {
        set parent [[$net getFirstOutput] getInst]
        if {[string match cts_all_tree_* [$parent getName]]} {
            set net [[$parent findITerm A] getNet]
            set far 1
        }
    }
    $iterm connect $net
    insert_buffer -buffer_cell [lindex $buffer_sizes 1] -load_pins [get_pins [macro_pin_name $iterm]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name macro_clock -net_name macro_clock
    lappend macro_buffers [list $iterm $domain]
    if {$far} {
        set buffer_name [[[[$iterm getNet] getFirstOutput] getInst] getName]
        dict lappend far_pins [$net getName] [list $buffer_name $x $y]
    }
}
# The input pins of a list of macro clock buffers, each given with its
# place, and the middle of those places.
proc buffer_group {members} {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach member $members {
        lassign $member buffer_name x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins "$buffer_name/A"
    }
    set count [llength $members]
    list $pins [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

dict for {net_name members} $far_pins {
    if {[llength $members] < 2} continue
    lassign [buffer_group $members] pins middle_x middle_y
    insert_buffer -buffer_cell [lindex $buffer_sizes 2] -load_pins [get_pins $pins] \
        -location [list [expr {$middle_x / $units}] [expr {$middle_y / $units}]] \
        -buffer_name macro_branch -net_name macro_branch
    puts "cts: [llength $members] far macro clock pins share a buffer on $net_name"
}
if {[llength $branch_pins]} {
    estimate_parasitics -placement
    lassign [$root_buffer getLocation] mux_x mux_y
    lassign [buffer_group $branch_pins] loads middle_x middle_y
    set wanted [expr {[mean_register_arrival [domain_registers clk_core] ""] - $macro_advance - 30.0}]
    set stages [expr {max(1, int(round(($wanted - [rise_arrival "[$root_buffer getName]/Y" ""]) / 30.0)))}]
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
        set share [expr {double($stage) / $stages}]
        set at_x [expr {($mux_x + $share * ($middle_x - $mux_x)) / $units}]
        set at_y [expr {($mux_y + $share * ($middle_y - $mux_y)) / $units}]
        insert_buffer -buffer_cell [lindex $buffer_sizes 2] -load_pins [get_pins $loads] \
            -location [list $at_x $at_y] -buffer_name macro_branch -net_name macro_branch
        set first [lindex [split [lindex $loads 0] /] 0]
        set driver [[[[$block findInst $first] findITerm A] getNet] getFirstOutput]
        set loads [list "[[$driver getInst] getName]/A"]
    }
    puts "cts: [llength $branch_pins] macro clock pins of $branch_prefix on a branch of $stages buffers"
}
name_new_cells $before cts_all_macro_clock
detailed_placement
estimate_parasitics -placement

set scene ""
foreach domain $domains {
    set register_mean($domain) [mean_register_arrival [domain_registers clk_$domain] $scene]
}
foreach entry $macro_buffers {
    lassign $entry iterm domain
    set advance [expr {$register_mean($domain) - [rise_arrival [macro_pin_name $iterm] $scene]}]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set size [lsearch $buffer_sizes [[$buffer getMaster] getName]]
    if {$advance < $macro_advance - 8.0 && $size < [llength $buffer_sizes] - 1} {
        incr size
    } elseif {$advance > $macro_advance + 8.0 && $size > 0} {
        incr size -1
    } else {
        continue
    }
    $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $size]]
}
detailed_placement
estimate_parasitics -placement
set_dont_use $clock_cells

foreach domain $domains {
    set advances {}
    foreach entry $macro_buffers {
        lassign $entry iterm domain_of_pin
        if {$domain_of_pin ne $domain} continue
        lappend advances [expr {$register_mean($domain) - [rise_arrival [macro_pin_name $iterm] $scene]}]
    }
    if {[llength $advances]} {
        puts [format "cts: %s registers at %.1f ps, macro clock pins advanced %.1f to %.1f ps at SS" $domain \
            $register_mean($domain) [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
    }
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------
# Port delays count from the mean register arrival, which exists only
# now, so the mode is read again.

set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Setup repair at SS
# ----------------------------------------------------------------------

set before [cell_names]
repair_design
name_new_cells $before cts_func_design

set before [cell_names]
repair_timing -setup -setup_margin 0 -skip_buffer_removal
name_new_cells $before cts_func_setup

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports and checkpoint
# ----------------------------------------------------------------------

check_placement
set reports $build_dir/cts_reports
file mkdir $reports
foreach clock {clk_core clk_nrx clk_ltx clk_ring} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_$clock.rpt
}
report_wns -digits 1          > $reports/setup.rpt
report_tns -digits 1         >> $reports/setup.rpt
report_design_area           >> $reports/setup.rpt

set macro_pins [dict create]
foreach domain $domains {
    dict set macro_pins $domain {}
}
foreach entry $macro_clock_pins {
    lassign $entry iterm domain
    dict lappend macro_pins $domain [macro_pin_name $iterm]
}
report_domain_trees $macro_pins $reports/clock_trees.rpt
puts "cts: [llength [$block getInsts]] instances"

write_db $build_dir/cts_tree.odb
