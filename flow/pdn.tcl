# ----------------------------------------------------------------------
# pdn.tcl
# Power grid from the rails to M9
# ----------------------------------------------------------------------

source flow/common.tcl

# The macro grids keep to the macros' halo of the floorplan settings.
set settings_file flow/floorplan_settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    set settings_file $::env(FLOORPLAN_SETTINGS)
}
source $settings_file

read_views SS
read_db $build_dir/floorplan.odb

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
# Rails on M1 and M2, the M5 and M6 mesh, and M7 to M9 above it. A row
# of rails reaches the grid only where an M5 strap crosses it, through
# a stack of single cuts, so M5 stands at half the pitch of M6. Between
# the crossing macros one such stack otherwise fed the macro clock
# buffers of a whole row.
#
# M8 and M9 carry no signals and are filled with pairs of 1.6 um straps
# at 5.6 um, 1.4 ohm a square for each rail on either layer, with two or
# three straps of each rail under every bump pad. Straps of 1.8 um and
# more need two cuts in every via, and 1.2 um of spacing keeps clear of
# the kit's 1.0 um rule for wide metal.

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.2   -pitch 5.6  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.2   -pitch 5.6  -offset 2.0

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

define_pdn_grid -name crossing_macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo $macro_halo
add_pdn_stripe -grid crossing_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid crossing_macros -layers {M4 M5}
add_pdn_connect -grid crossing_macros -layers {M5 M6}

define_pdn_grid -name replay_macros -voltage_domains CORE -macro -cells fakeram7_256x256 -halo $macro_halo
add_pdn_connect -grid replay_macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build_dir/pdn.odb
