# ----------------------------------------------------------------------
# synth_patch.tcl
# Synthesis of a small ECO patch module
# ----------------------------------------------------------------------
# gatesyn tools/synth_patch.tcl OUT_NETLIST TOP SDC RTL_FILES..

lassign $argv netlist top sdc
set rtl_files [lrange $argv 3 end]

source flow/platform.tcl
set_thread_count $::env(THREADS)

read_liberty {*}$liberty(SS)
read_lef $tech_lef {*}$cell_lefs
set_dont_use $dont_use_cells

read_rtl -top $top {*}$rtl_files
read_sdc $sdc

synthesize -effort high

report_results
report_cell_usage
write_netlist $netlist
