# ----------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
# The four clocks are asynchronous to each other. Periods are rounded
# down to 0.1 ps, so that no clock runs slower than specified.

create_clock -name clk_core -period   677.9 [get_ports clk_core]
create_clock -name clk_nrx  -period  1000.0 [get_ports clk_nrx]
create_clock -name clk_ltx  -period   888.8 [get_ports clk_ltx]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]

set_clock_uncertainty -setup  20.4 [get_clocks clk_core]
set_clock_uncertainty -setup  30.0 [get_clocks clk_nrx]
set_clock_uncertainty -setup  26.7 [get_clocks clk_ltx]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# test_mode low selects the functional clock at each domain's clock mux
# and the synchronized resets; it changes only under reset.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir common.tcl]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# clk_nrx: West, native receive
# ----------------------------------------------------------------------

set outside [at_mean_arrival clk_nrx]
set west_inputs [get_ports {nrx_data[*] nrx_flit_start nrx_valid}]
set_input_delay {*}$outside -max 500.0 $west_inputs
set_input_delay {*}$outside -min   0.0 $west_inputs

# ----------------------------------------------------------------------
# clk_ltx: East, line transmit
# ----------------------------------------------------------------------

set outside [at_mean_arrival clk_ltx]
set east_outputs [get_ports {ltx_data[*] ltx_valid}]
set_output_delay {*}$outside -max 400.0 $east_outputs
set_output_delay {*}$outside -min   0.0 $east_outputs

# ----------------------------------------------------------------------
# clk_core: North, sibling links
# ----------------------------------------------------------------------

set outside [at_mean_arrival clk_core]
set north_inputs  [get_ports {sib_ack_valid sib_ack_data[*] sib_native_ready}]
set north_outputs [get_ports {sib_ack_ready sib_native_valid sib_native_data[*]}]
set_input_delay  {*}$outside -max 240.0 $north_inputs
set_input_delay  {*}$outside -min   0.0 $north_inputs
set_output_delay {*}$outside -max 240.0 $north_outputs
set_output_delay {*}$outside -min   0.0 $north_outputs

# ----------------------------------------------------------------------
# clk_ring: South, register ring
# ----------------------------------------------------------------------

set outside [at_mean_arrival clk_ring]
set south_inputs  [get_ports {ring_in_data[*] ring_in_frame}]
set south_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay  {*}$outside -max 4000.0 $south_inputs
set_input_delay  {*}$outside -min    0.0 $south_inputs
set_output_delay {*}$outside -max 4000.0 $south_outputs
set_output_delay {*}$outside -min    0.0 $south_outputs

# ----------------------------------------------------------------------
# Scan ports on the functional clocks
# ----------------------------------------------------------------------
# Each chain lies in one domain, so its scan_in and scan_out take 40% of
# that domain's period.

source [file join $constraints_dir scan_chains.tcl]
set scan_budget(core) 271.2
set scan_budget(nrx)  400.0
set scan_budget(ltx)  355.6
set scan_budget(ring) 4000.0

foreach domain {core nrx ltx ring} {
    set outside [at_mean_arrival clk_$domain]
    lassign $scan_chains($domain) first last
    for {set chain $first} {$chain <= $last} {incr chain} {
        set_input_delay  {*}$outside -max $scan_budget($domain) [get_ports "scan_in\[$chain\]"]
        set_input_delay  {*}$outside -min 0.0                   [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -max $scan_budget($domain) [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$outside -min 0.0                   [get_ports "scan_out\[$chain\]"]
    }
}

# scan_en drives the clock gates and scan registers of all four domains,
# so it carries one delay on each domain clock.
foreach domain {core nrx ltx ring} {
    set outside [at_mean_arrival clk_$domain]
    set_input_delay {*}$outside -max $scan_budget($domain) -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0                   -add_delay [get_ports scan_en]
}

# Each path from scan_en is timed against the delay on the clock that
# captures it; the delays on the other domains' clocks are false there.
foreach launch {clk_core clk_nrx clk_ltx clk_ring} {
    foreach capture {clk_core clk_nrx clk_ltx clk_ring} {
        if {$launch ne $capture} {
            set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
        }
    }
}

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# Each reset asserts asynchronously and is released through the reset
# synchronizer of its own domain. Its assertion is bounded by one period
# of that domain, and it has no hold check because the release is
# resynchronized.

set_max_delay   677.9 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay  1000.0 -ignore_clock_latency -from [get_ports rst_nrx_n]
set_max_delay   888.8 -ignore_clock_latency -from [get_ports rst_ltx_n]
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_nrx_n rst_ltx_n rst_ring_n}]
