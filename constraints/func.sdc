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

set period(core)   677.9
set period(nrx)   1000.0
set period(ltx)    888.8
set period(ring) 10000.0

foreach domain {core nrx ltx ring} {
    create_clock -name clk_$domain -period $period($domain) [get_ports clk_$domain]
}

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

# scan_en is low whenever the functional clocks run. It rises only in
# the shift mode, and the capture mode times it as a free input.
set_case_analysis 0 [get_ports scan_en]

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

# sib_ack_data[17:13] are reserved and read by no logic, so they have no
# path to time, and the timer counts each as an open end. They are held
# at 0, which reaches nothing.
set_case_analysis 0 [get_ports {sib_ack_data[13] sib_ack_data[14] sib_ack_data[15] sib_ack_data[16] sib_ack_data[17]}]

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

# ----------------------------------------------------------------------
# Static and asynchronous inputs
# ----------------------------------------------------------------------

# Each reset asserts asynchronously, reaches every register of its domain
# and the handshake outputs that it forces low, and is released through
# the reset synchronizer of its own domain. A reset is held for three or
# more periods of its domain, so its assertion is bounded by two periods,
# and it has no hold check.
set_max_delay [expr {2 * $period(core)}] -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay [expr {2 * $period(nrx)}]  -ignore_clock_latency -from [get_ports rst_nrx_n]
set_max_delay [expr {2 * $period(ltx)}]  -ignore_clock_latency -from [get_ports rst_ltx_n]
set_max_delay [expr {2 * $period(ring)}] -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_core_n rst_nrx_n rst_ltx_n rst_ring_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# Every crossing is bounded by the shorter period of its two clocks and
# has no hold check, as its capture is resynchronized or qualified.

proc first_stages {domain} {
    set stages {}
    foreach pin [all_registers -clock clk_$domain -data_pins] {
        if {[string match *sync_stage1* [get_full_name $pin]]} {
            lappend stages $pin
        }
    }
    return $stages
}
set into_core [first_stages core]
set into_nrx  [first_stages nrx]
set into_ltx  [first_stages ltx]
set into_ring [first_stages ring]

# Gray pointers and reset phases of both crossings, the native sequence
# toggles, the ring request toggle, the error event counts and the
# domain resets enter the other domain through the first stage of a
# two-flop synchronizer; the bound keeps the bits of a Gray word within
# one cycle of each other.
set_max_delay  677.9 -ignore_clock_latency -from [get_clocks clk_nrx]  -to $into_core
set_max_delay  677.9 -ignore_clock_latency -from [get_clocks clk_core] -to $into_nrx
set_max_delay  677.9 -ignore_clock_latency -from [get_clocks clk_ltx]  -to $into_core
set_max_delay  677.9 -ignore_clock_latency -from [get_clocks clk_core] -to $into_ltx
set_max_delay  677.9 -ignore_clock_latency -from [get_clocks clk_ring] -to $into_core
set_max_delay  677.9 -ignore_clock_latency -from [get_clocks clk_core] -to $into_ring
set_false_path -hold -from [get_clocks {clk_nrx clk_ltx clk_ring}] -to $into_core
set_false_path -hold -from [get_clocks clk_core] -to [concat $into_nrx $into_ltx $into_ring]

# Held words qualified by synchronized toggles: the native drop and
# update sequences, the ring request and the core's answer stay stable
# from before their toggle changes until it is acknowledged, and are
# taken two or more cycles after the toggle passed its synchronizer.
set drop_word    [get_cells {u_native_receive.drop_seq*}]
set update_word  [get_cells {u_window_control.update_seq_q*}]
set request_word [get_cells {u_ring_node.req_write* u_ring_node.req_addr* u_ring_node.req_wdata*}]
set answer_word  [get_cells {u_control_registers.ack_rdata*}]
set_max_delay  677.9 -ignore_clock_latency -from $drop_word    -to [get_clocks clk_core]
set_max_delay  677.9 -ignore_clock_latency -from $update_word  -to [get_clocks clk_nrx]
set_max_delay  677.9 -ignore_clock_latency -from $request_word -to [get_clocks clk_core]
set_max_delay  677.9 -ignore_clock_latency -from $answer_word  -to [get_clocks clk_ring]
set_false_path -hold -from [concat $drop_word $request_word] -to [get_clocks clk_core]
set_false_path -hold -from $update_word -to [get_clocks clk_nrx]
set_false_path -hold -from $answer_word -to [get_clocks clk_ring]
