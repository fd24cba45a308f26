# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------
# tclk reaches every domain through that domain's clock mux, so the
# functional crossings are timed as synchronous paths.

set tclk_period 5000.0
create_clock -name tclk -period $tclk_period [get_ports tclk]
set_clock_uncertainty -setup 150.0 [get_clocks tclk]
set_clock_uncertainty -hold    8.0 [get_clocks tclk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# test_mode high selects tclk at every clock mux and bypasses the reset
# synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en is held high for the whole shift, so only the chains and the
# clock gates' test enables are timed.
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released for the whole shift, so the
# reset bypass paths to the handshake outputs do not switch. The resets
# are free in the func and capture modes.
set_case_analysis 1 [get_ports {rst_core_n rst_nrx_n rst_ltx_n rst_ring_n}]

source [file join $constraints_dir common.tcl]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# tclk: every port
# ----------------------------------------------------------------------

source [file join $constraints_dir test_ports.tcl]
