# ----------------------------------------------------------------------
# test_ports.tcl
# Port budgets on tclk in the test modes
# ----------------------------------------------------------------------
# Every data port takes 40% of the tclk period each way. The resets are
# timed too, because test_mode bypasses the reset synchronizers.

set outside [at_mean_arrival tclk]
set test_budget [expr {0.4 * $tclk_period}]

set test_inputs [get_ports {nrx_data[*] nrx_flit_start nrx_valid
                            sib_ack_valid sib_ack_data[*] sib_native_ready
                            ring_in_data[*] ring_in_frame
                            rst_core_n rst_nrx_n rst_ltx_n rst_ring_n
                            scan_in[*]}]
set_input_delay  {*}$outside -max $test_budget $test_inputs
set_input_delay  {*}$outside -min 0.0          $test_inputs
set_output_delay {*}$outside -max $test_budget [all_outputs]
set_output_delay {*}$outside -min 0.0          [all_outputs]
