# ----------------------------------------------------------------------
# report_utilization.tcl
# Utilization at the floorplan, core outline and aspect
# ----------------------------------------------------------------------
# Utilization is standard cells, taps and macros over the core, as the
# sign-off placement check counts it. The floorplan's share leaves out
# the cells that flow steps added (STAGE_MODE_CAUSE_N and hold_*), so
# it can be judged on the database of any stage.

set measure_name report_utilization
source scripts/measure_common.tcl

# The target comes from the floorplan settings of the layout measured.
set settings_file flow/floorplan_settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
    set settings_file $::env(FLOORPLAN_SETTINGS)
}
source $settings_file
set target_pct    [expr {100.0 * $target_utilization}]
set tolerance_pct 1.0
set aspect_limit  1.5

set block [open_database]
set units [$block getDefUnits]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

if {![llength [$block getRows]]} {
    measure_error "the database has no rows, so no core"
}
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {max($core_width, $core_height) / min($core_width, $core_height)}]

puts [format "die   %8.2f x %8.2f um" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
puts [format "core  %8.2f x %8.2f um, %.1f um2, at (%.2f, %.2f)" $core_width $core_height $core_area \
    [expr {double([$core xMin]) / $units}] [expr {double([$core yMin]) / $units}]]

# ----------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------

foreach class {cells added taps macros} {
    set area($class)  0.0
    set count($class) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set class macros
    } elseif {[is_tap $master]} {
        set class taps
    } elseif {![is_standard_cell $master]} {
        continue
    } elseif {[regexp {^(hold_)?[a-z]+_[a-z]+_[a-z]+_\d+$} [$inst getName]]} {
        set class added
    } else {
        set class cells
    }
    set area($class) [expr {$area($class) + [master_area $master]}]
    incr count($class)
}
if {$count(cells) == 0} {
    measure_error "the database holds no standard cell"
}

puts ""
puts [format "%-34s %8s %10s" class count um2]
foreach {class words} {cells "cells of the netlist" added "cells added by flow steps" taps "taps" macros "macros"} {
    puts [format "%-34s %8d %10.1f" $words $count($class) $area($class)]
}
set floorplan_area [expr {$area(cells) + $area(taps) + $area(macros)}]
set placed_area    [expr {$floorplan_area + $area(added)}]
puts [format "%-34s %8s %10.1f (%.2f %%)" "utilization of this database" "" $placed_area \
    [expr {100 * $placed_area / $core_area}]]
puts ""

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

within floorplan_utilization [expr {100 * $floorplan_area / $core_area}] \
    [expr {$target_pct - $tolerance_pct}] [expr {$target_pct + $tolerance_pct}] % \
    [format "(%.1f of %.1f um2)" $floorplan_area $core_area]
at_most core_aspect_ratio $aspect $aspect_limit "" \
    [format "(%.2f x %.2f um)" $core_width $core_height]
finish
