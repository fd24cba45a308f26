# ----------------------------------------------------------------------
# replay_cancel.sdc
# Delay budget of the replay cancel logic
# ----------------------------------------------------------------------
# The logic sits between window_control's registers and the tx_issue
# loads, which had 157.3 ps of slack at SS in release 1.0. The budget
# asks for a fast compare, so that the wire to the gearbox keeps its
# share of the cycle.

create_clock -name core_virtual -period 677.9
set_input_delay  100.0 -clock core_virtual [all_inputs]
set_output_delay 430.0 -clock core_virtual [all_outputs]
set_load 6.0 [all_outputs]
