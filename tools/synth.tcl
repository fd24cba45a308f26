# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the block at the slow corner
# ----------------------------------------------------------------------
# gatesyn tools/synth.tcl BUILD_DIR TOP RTL_FILES..

lassign $argv build_dir top
set rtl_files [lrange $argv 2 end]

source flow/platform.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

read_liberty {*}$liberty(SS)
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
# Registers keep their names and polarity, so that the register-level
# checks and the scan script find every one of them.

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -effort medium

report_results                 > $build_dir/synth_results.txt
report_estimate -path_count 4  > $build_dir/synth_estimate.txt
report_cell_usage              > $build_dir/synth_cells.txt
report_design_area             > $build_dir/synth_area.txt
write_netlist $build_dir/synth.v
