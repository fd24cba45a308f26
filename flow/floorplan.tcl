# ----------------------------------------------------------------------
# floorplan.tcl
# Scan swap, outline, macro field, pins and taps
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl

# A derivative names its own settings in FLOORPLAN_SETTINGS.
set settings_file flow/floorplan_settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    set settings_file $::env(FLOORPLAN_SETTINGS)
}
source $settings_file

read_views SS
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------
# Scan registers
# ----------------------------------------------------------------------

scan_replace_registers

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

proc master_area {master} {
    global units
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------
# Macro lists
# ----------------------------------------------------------------------
# Found by master and by the indexes that follow g_group and g_slice, in
# whatever form the netlist spells the generate blocks.

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $replay_master} {
        if {![regexp {g_group\D*(\d+)\D+g_slice\D*(\d+)} $name -> group slice]} {
            error "floorplan: replay macro $name has no group and slice"
        }
        set replay($group,$slice) $name
    } elseif {$master eq $crossing_master} {
        if {![regexp {(ingress|line)_fifo.*g_slice\D*(\d+)} $name -> side slice]} {
            error "floorplan: crossing macro $name belongs to no known crossing"
        }
        set crossing($side,$slice) $name
    }
}
if {[array size replay] != 16 || [array size crossing] != 32} {
    error "floorplan: found [array size replay] replay and [array size crossing] crossing macros, not 16 and 32"
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The core is sized so that cells, taps and macros fill the target share
# of it. Taps are counted by laying the floorplan out once, and the
# outline is then sized again with that count.

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set row_site $found
    }
}
set site_width [expr {double([$row_site getWidth]) / $units}]
set row_height [expr {double([$row_site getHeight]) / $units}]

# The core is at least as tall as the macro field and its margins; a
# small netlist then gets a taller aspect than the preferred one.
set replay_height [expr {double([[[ord::get_db] findMaster $replay_master] getHeight]) / $units}]
set field_height  [expr {4 * $replay_height + $spine_height + 2 * $slice_row_gap}]

# A strip along the North edge above the field, for the sibling port
# registers and window_control, moves the field South by its height.
if {![info exists north_strip]} {
    set north_strip 0.0
}

proc lay_out {core_area} {
    global aspect_ratio row_height site_width core_margin site field_height field_margin aspect_limit north_strip
    set height [expr {max(sqrt($core_area * $aspect_ratio), $field_height + 2 * $field_margin + $north_strip)}]
    if {$height * $height / $core_area > $aspect_limit} {
        error "floorplan: the macro field needs an aspect of [format %.2f [expr {$height * $height / $core_area}]]"
    }
    set rows   [expr {int(round($height / $row_height))}]
    set sites  [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
    floorplan_rows $site $rows $sites $core_margin
    source $::platform_dir/openRoad/make_tracks.tcl
    place_field
    place_taps
}

proc clear_layout {} {
    global tap_master
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
            odb::dbInst_destroy $inst
        } elseif {[$inst isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc utilization {} {
    set used 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set used [expr {$used + [master_area [$inst getMaster]]}]
    }
    set core [[ord::get_db_block] getCoreArea]
    expr {$used * $::units * $::units / ([$core dx] * double([$core dy]))}
}

# ----------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------
# Slice blocks from the top: slice 0, slice 1, spine, slice 2, slice 3.
# In each row the groups run 0 to 3 from West to East. Groups 0 and 1
# face East (MY), groups 2 and 3 face West (R0), so that the pin edges of
# groups 1 and 2 face the slice channel. The upper slices are mirrored
# in X as well (R180, MX), which turns the macros' address, enable and
# clock pins, at the top of the pin edge, towards the spine.

proc place_field {} {
    global replay crossing replay_master crossing_master units
    global spine_height slice_channel slice_pin_gap slice_row_gap
    global crossing_channel crossing_row_pitch ingress_field_gap line_edge_gap north_strip
    set db   [ord::get_db]
    set core [[ord::get_db_block] getCoreArea]
    set core_left   [expr {double([$core xMin]) / $units}]
    set core_right  [expr {double([$core xMax]) / $units}]
    set core_bottom [expr {double([$core yMin]) / $units}]
    set core_top    [expr {double([$core yMax]) / $units}]
    set middle_x [expr {($core_left + $core_right) / 2}]
    set middle_y [expr {($core_bottom + $core_top) / 2}]

    set replay_view [$db findMaster $replay_master]
    set width  [expr {double([$replay_view getWidth]) / $units}]
    set height [expr {double([$replay_view getHeight]) / $units}]
    set field_width [expr {4 * $width + $slice_channel + 2 * $slice_pin_gap}]
    set field_left  [expr {$middle_x - $field_width / 2}]
    set field_right [expr {$middle_x + $field_width / 2}]
    set column(0) $field_left
    set column(1) [expr {$field_left + $width + $slice_pin_gap}]
    set column(2) [expr {$column(1) + $width + $slice_channel}]
    set column(3) [expr {$column(2) + $width + $slice_pin_gap}]
    set spine_y [expr {$middle_y - $north_strip / 2}]
    set row(1) [expr {$spine_y + $spine_height / 2}]
    set row(0) [expr {$row(1) + $height + $slice_row_gap}]
    set row(2) [expr {$spine_y - $spine_height / 2 - $height}]
    set row(3) [expr {$row(2) - $height - $slice_row_gap}]
    if {$row(0) + $height > $core_top || $row(3) < $core_bottom} {
        error "floorplan: the macro field is [format %.1f [expr {$row(0) + $height - $row(3)}]] um tall, more than the core"
    }

    foreach slice {0 1 2 3} {
        foreach group {0 1 2 3} {
            set upper  [expr {$slice < 2}]
            set east   [expr {$group < 2}]
            set orient [lindex {{R0 MY} {MX R180}} $upper $east]
            place_macro -macro_name $replay($group,$slice) \
                -location [list $column($group) $row($slice)] -orientation $orient
        }
    }

    # Row r of each crossing holds slices 2r (West column) and 2r+1, from
    # the top, so that bits 0 to 511 lie in the upper half.
    set crossing_view [$db findMaster $crossing_master]
    set width  [expr {double([$crossing_view getWidth]) / $units}]
    set height [expr {double([$crossing_view getHeight]) / $units}]
    set top [expr {$middle_y + 4 * $crossing_row_pitch}]
    set ingress_right [expr {$field_left - $ingress_field_gap}]
    set line_right    [expr {$core_right - $line_edge_gap}]
    foreach side {ingress line} right [list $ingress_right $line_right] {
        set west_column [expr {$right - 2 * $width - $crossing_channel}]
        set east_column [expr {$right - $width}]
        if {$side eq "line" && $west_column < $field_right} {
            error "floorplan: the line crossing columns overlap the macro field"
        }
        for {set slice 0} {$slice < 16} {incr slice} {
            set y [expr {$top - ($slice / 2 + 1) * $crossing_row_pitch + ($crossing_row_pitch - $height) / 2}]
            if {$slice % 2} {
                place_macro -macro_name $crossing($side,$slice) -location [list $east_column $y] -orientation R0
            } else {
                place_macro -macro_name $crossing($side,$slice) -location [list $west_column $y] -orientation MY
            }
        }
    }
}

proc place_taps {} {
    global tap_master macro_halo row_min_width
    tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
}

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 1} {1} {incr pass} {
    lay_out $core_area
    set reached [utilization]
    puts [format "floorplan: pass %d, core %.0f um2, utilization %.2f%%" $pass $core_area [expr {100 * $reached}]]
    if {abs($reached - $target_utilization) <= $utilization_slack} break
    if {$pass == 3} {
        error "floorplan: utilization did not settle at [expr {100 * $target_utilization}]%"
    }
    set core_area [expr {$core_area * $reached / $target_utilization}]
    clear_layout
}

# ----------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------
# Where the settings name a place for a domain's clock mux, as fractions
# of the core's width and height, the mux is fixed there, so that its
# tree starts in the middle of its sinks and not where the test nets
# pull it. Each place is moved to the nearest free site of its row.

proc fix_cell {inst x y} {
    global units
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set pitch [$row getSpacing]
        set origin [lindex [$row getOrigin] 0]
        for {set step 0} {$step < 400} {incr step} {
            foreach sign {1 -1} {
                set left [expr {$origin + (($x - $origin) / $pitch + $sign * $step) * $pitch}]
                if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
                set free 1
                foreach other [$block getInsts] {
                    if {[$other getPlacementStatus] ni {FIRM PLACED LOCKED COVER} || $other eq $inst} continue
                    set taken [$other getBBox]
                    if {[$taken xMax] > $left && [$taken xMin] < $left + $width &&
                        [$taken yMax] > [$box yMin] && [$taken yMin] < [$box yMax]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left [$box yMin]
                    $inst setPlacementStatus FIRM
                    return
                }
            }
        }
    }
    error "floorplan: no free site for [$inst getName] near [expr {double($x) / $units}] [expr {double($y) / $units}]"
}

if {[info exists clock_root_places]} {
    set core [$block getCoreArea]
    foreach {domain fraction_x fraction_y} $clock_root_places {
        set inst [$block findInst u_clock_mux_${domain}.u_mux]
        fix_cell $inst [expr {[$core xMin] + int($fraction_x * [$core dx])}] \
            [expr {[$core yMin] + int($fraction_y * [$core dy])}]
        lassign [$inst getLocation] x y
        puts [format "floorplan: %s clock mux fixed at %.2f %.2f" $domain [expr {double($x) / $units}] \
            [expr {double($y) / $units}]]
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Data pins keep their bit order along each edge, bits 0 to 511 in the
# upper half of the West and East edges. Neighbouring pins alternate
# between the side's two layers.

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge {side pins layers from to} {
    global units
    set die [[ord::get_db_block] getDieArea]
    set step [expr {($to - $from) / max(1, [llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        set along [expr {$from + $index * $step}]
        switch $side {
            west  { set location [list 0.0 $along] }
            east  { set location [list [expr {double([$die xMax]) / $units}] $along] }
            north { set location [list $along [expr {double([$die yMax]) / $units}]] }
            south { set location [list $along 0.0] }
        }
        place_pin -pin_name $pin -layer [lindex $layers [expr {$index % 2}]] \
            -location $location -force_to_die_boundary
        incr index
    }
}

set die [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set middle_y   [expr {$die_height / 2}]
set field_x    [expr {$die_width / 2}]

# West and East: data bits from the top down, the controls at the middle.
set half_gap 2.0
foreach side {west east} layers [list $west_layers $east_layers] prefix {nrx ltx} {
    set bits [bus ${prefix}_data 1024]
    place_edge $side [lrange $bits 0 511] $layers [expr {$die_height - $pin_edge_gap}] [expr {$middle_y + $half_gap}]
    place_edge $side [lrange $bits 512 end] $layers [expr {$middle_y - $half_gap}] $pin_edge_gap
}
place_edge west {nrx_flit_start nrx_valid clk_nrx rst_nrx_n} $west_layers [expr {$middle_y + 1.0}] [expr {$middle_y - 1.0}]
place_edge east {ltx_valid clk_ltx rst_ltx_n} $east_layers [expr {$middle_y + 1.0}] [expr {$middle_y - 1.0}]

# North: the sibling links above the middle of the macro field.
set north_pins [concat sib_ack_valid sib_ack_ready [bus sib_ack_data 64] clk_core rst_core_n \
                    sib_native_valid sib_native_ready [bus sib_native_data 32]]
set north_span [expr {$north_pitch * ([llength $north_pins] - 1)}]
place_edge north $north_pins $north_layers [expr {$field_x - $north_span / 2}] [expr {$field_x + $north_span / 2}]

# South: scan pairs across the edge, the ring and test pins at the middle.
set south_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_pins {*}[bus ring_in_data 8] ring_in_frame clk_ring rst_ring_n tclk test_mode scan_en \
    ring_out_frame {*}[bus ring_out_data 8]
for {set chain 16} {$chain < 32} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south $south_pins $south_layers $pin_edge_gap [expr {$die_width - $pin_edge_gap}]

# ----------------------------------------------------------------------
# Routing layers and checkpoint
# ----------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "floorplan: pins without a place: [lrange $unplaced 0 9]"
}
puts [format "floorplan: core %.2f x %.2f um, utilization %.2f%%" \
    [expr {double([[$block getCoreArea] dx]) / $units}] [expr {double([[$block getCoreArea] dy]) / $units}] \
    [expr {100 * [utilization]}]]
write_db $build_dir/floorplan.odb
