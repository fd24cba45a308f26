# ----------------------------------------------------------------------
# cuts.tcl
# Pin shapes that the change took off their nets
# ----------------------------------------------------------------------
# The mapped database is written as DEF, with the box of every pin that
# a net lost, so that flow/eco2/cut_wires.py can take that net's vias
# and M1 shapes off the pin without touching the rest of its wires.

source flow/common.tcl

read_views SS
read_db $build_dir/map.odb

set block [ord::get_db_block]

set input  [open $build_dir/map_cuts.txt]
set output [open $build_dir/cut_pins.txt w]
set count 0
foreach line [split [string trim [read $input]] "\n"] {
    lassign $line net_name inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [$block findNet $net_name] eq "NULL"} {
        puts "cuts: fail, cannot find $inst_name/$pin_name or net $net_name"
        exit 1
    }
    set box [[$inst findITerm $pin_name] getBBox]
    puts $output [format "%s %d %d %d %d %s/%s" $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst_name $pin_name]
    incr count
}
close $input
close $output
puts "cuts: $count pins taken off their nets"

# The pins that each of those nets keeps, by layer
set nets [dict create]
set channel [open $build_dir/map_cuts.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    dict set nets [lindex $line 0] 1
}
close $channel
set output [open $build_dir/kept_pins.txt w]
foreach net_name [dict keys $nets] {
    foreach iterm [[$block findNet $net_name] getITerms] {
        set box [$iterm getBBox]
        set layers [dict create]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                dict set layers [[$geometry getTechLayer] getName] 1
            }
        }
        foreach layer [dict keys $layers] {
            puts $output [format "%s %s %d %d %d %d" $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $output

write_def $build_dir/map.def
