# ----------------------------------------------------------------------
# route.tcl
# Global route, repair, detailed route and fill
# ----------------------------------------------------------------------

source flow/common.tcl
source flow/timing.tcl

read_views SS
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
# scan_en is held low in the func mode, and repair leaves the nets of
# held ports alone. It is freed here so that its net gets buffered.
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
extraction_rules $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

set block   [ord::get_db_block]
set reports $build_dir/route_reports
file mkdir $reports

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
# Signals stay on M2 to M7 (M1 only inside cells), clock nets that do
# not end at a register pin on M4 to M7. M8 and M9 carry the supply.

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------
# Global route and its judgement
# ----------------------------------------------------------------------
# Global routing stops on overflow. The route goes on to detailed
# routing only while setup is within the reach of repair.

set route_wns_limit [expr {[info exists ::env(ROUTE_WNS_LIMIT)] ? $::env(ROUTE_WNS_LIMIT) : -40.0}]

global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_wns -digits 1 > $reports/global_route.rpt
report_tns -digits 1 >> $reports/global_route.rpt

set before [cell_names]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
global_route -end_incremental
name_new_cells $before route_func_setup
estimate_parasitics -global_routing

set wns [worst_slack max ""]
report_wns -digits 1 >> $reports/global_route.rpt
report_tns -digits 1 >> $reports/global_route.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $reports/global_route.rpt
puts [format "route: setup WNS %.1f ps after global route and repair" $wns]
if {$wns < $route_wns_limit} {
    error [format "route: setup misses by %.1f ps, beyond %.1f ps; mend timing before detailed routing" $wns $route_wns_limit]
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------
# ASAP7 has no antenna rules, so no diodes are planned.

detailed_route -output_drc $reports/drc.rpt -verbose 1
set channel [open $reports/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $violations router violations left"

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------
# The filler cells carry only the rails, so they go in after routing.

filler_placement $filler_masters
global_connect
check_placement

# ----------------------------------------------------------------------
# Checkpoint and reports
# ----------------------------------------------------------------------
# Extraction drops the router's patches, so the database is written
# first.

write_db  $build_dir/route.odb
write_def $build_dir/route.def

extract_for_timing
report_wns -digits 1                  > $reports/summary.rpt
report_tns -digits 1                 >> $reports/summary.rpt
report_worst_slack -min -digits 1    >> $reports/summary.rpt
report_design_area                   >> $reports/summary.rpt
puts "route: [llength [$block getInsts]] instances"
