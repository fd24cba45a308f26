# ----------------------------------------------------------------------
# capture.sdc
# Stuck-at capture mode constraints
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------
# tclk reaches every domain through that domain's clock mux, so the
# functional crossings are timed as synchronous paths.

set tclk_period 10000.0
create_clock -name tclk -period $tclk_period [get_ports tclk]
set_clock_uncertainty -setup 300.0 [get_clocks tclk]
set_clock_uncertainty -hold    8.0 [get_clocks tclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# test_mode high selects tclk at every clock mux and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir common.tcl]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# tclk: every port
# ----------------------------------------------------------------------
# scan_en is left free and timed here, like any other input.

source [file join $constraints_dir test_ports.tcl]
set_input_delay {*}$outside -max $test_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0.0          [get_ports scan_en]
