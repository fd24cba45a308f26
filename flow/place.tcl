# ----------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legal placement
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/scan.tcl

read_views SS
read_db $build_dir/pdn.odb
read_sdc constraints/func.sdc
# scan_en is held low in the func mode, and repair leaves the nets of
# held ports alone. It is freed here so that its net gets buffered.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# A derivative with a denser core names its own target in PLACE_DENSITY.
set density 0.60
if {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) ne ""} {
    set density $::env(PLACE_DENSITY)
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# A first placement without timing gives the register locations, by
# which the chains are stitched.

global_placement -skip_io -density $density
scan_stitch_chains $build_dir/scan_chains.txt

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

set before [cell_names]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
name_new_cells $before place_all_port

# ----------------------------------------------------------------------
# Timing-driven placement and repair
# ----------------------------------------------------------------------

set before [cell_names]
global_placement -timing_driven -density $density
name_new_cells $before place_func_spread

estimate_parasitics -placement

set before [cell_names]
repair_design
name_new_cells $before place_func_design

set before [cell_names]
repair_timing -setup -setup_margin 0
name_new_cells $before place_func_setup

detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reports $build_dir/place_reports
file mkdir $reports
foreach clock {clk_core clk_nrx clk_ltx clk_ring} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup_$clock.rpt
}
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/setup_ends.rpt
report_wns -digits 1                                                  > $reports/summary.rpt
report_tns -digits 1                                                  >> $reports/summary.rpt
report_design_area                                                    >> $reports/summary.rpt
puts "place: [llength [[ord::get_db_block] getInsts]] instances"

write_db  $build_dir/place.odb
write_def $build_dir/place.def
