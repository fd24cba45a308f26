# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from the rails to M9
# ----------------------------------------------------------------------

source flow/common.tcl

read_views SS
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set units [$block getDefUnits]

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Rails on M1 and M2, the kit's M5 and M6 mesh, and M7 to M9 above it.
# The M8 and M9 straps carry about 2 W/mm2 over most of the core. M9 is
# three times as dense over the crossing macro columns, whose macros
# draw about 6 W/mm2. The feed is by bumps on M9, so M9 holds the pins.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 16.0 -offset 4.0

# M9 in bands across the core: plain, West crossing columns, plain, East
# crossing columns, plain.
set core [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set west_columns {}
set east_columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    set edges [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
    if {[string match *ingress* [$inst getName]]} {
        lappend west_columns {*}$edges
    } else {
        lappend east_columns {*}$edges
    }
}
set west_from [tcl::mathfunc::min {*}$west_columns]
set west_to   [tcl::mathfunc::max {*}$west_columns]
set east_from [tcl::mathfunc::min {*}$east_columns]
set east_to   [tcl::mathfunc::max {*}$east_columns]

proc m9_band {from to width spacing pitch} {
    global core_left
    set count  [expr {max(1, int(($to - $from) / $pitch))}]
    set pair   [expr {2 * $width + $spacing}]
    set offset [expr {$from - $core_left + (($to - $from) - ($count - 1) * $pitch - $pair) / 2}]
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch \
        -offset $offset -number_of_straps $count
}
m9_band $core_left $west_from  1.6 1.6 16.0
m9_band $west_from $west_to    2.0 1.2 6.4
m9_band $west_to   $east_from  1.6 1.6 16.0
m9_band $east_from $east_to    2.0 1.2 6.4
m9_band $east_to   $core_right 1.6 1.6 16.0

# The via cut pitches keep V6 and V8 within the kit's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------
# Every macro has its supply on M4 bars. The replay macros join the M5
# straps that cross them; the crossing macros get M5 straps of their
# own at a finer pitch for their higher density.

define_pdn_grid -name crossing_macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 2.0
add_pdn_stripe -grid crossing_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid crossing_macros -layers {M4 M5}
add_pdn_connect -grid crossing_macros -layers {M5 M6}

define_pdn_grid -name replay_macros -voltage_domains CORE -macro -cells fakeram7_256x256 -halo 2.0
add_pdn_connect -grid replay_macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build_dir/pdn.odb
