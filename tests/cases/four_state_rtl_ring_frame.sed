# ----------------------------------------------------------------------
# four_state_rtl_ring_frame.sed
# Ring frame pipeline left without its reset
# ----------------------------------------------------------------------

/frame_pipe\[stage\] <= 1'b0;/d
