# ----------------------------------------------------------------------
# floorplan_settings.tcl
# Outline, macro field and pin settings
# ----------------------------------------------------------------------
# Lengths are in um.

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set target_utilization 0.66
set aspect_ratio       1.28
set aspect_limit       1.5
set core_margin        1.08
set utilization_slack  0.003

# ----------------------------------------------------------------------
# Macro field
# ----------------------------------------------------------------------
# Four slice blocks, slices 0 and 1 above the spine, each a row of four
# replay macros around a channel. The outer macros stand a pin gap off
# the inner ones, so that their pins can be reached on M4.

set replay_master   fakeram7_256x256
set crossing_master fakeregfile_64x64
set spine_height    20.0
set slice_channel   20.0
set slice_pin_gap   5.0
set slice_row_gap   2.0
set macro_halo      2.0
set row_min_width   5.0
set field_margin    5.0

# Crossing macros: two facing columns of eight in each side band. The
# ingress columns stand next to the field, the line columns leave room
# for the output registers at the East edge.
set crossing_channel   12.0
set crossing_row_pitch 30.0
set ingress_field_gap  10.0
set line_edge_gap      15.0

# ----------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------

set west_layers   {M4 M6}
set east_layers   {M4 M6}
set north_layers  {M5 M7}
set south_layers  {M5 M7}
set pin_edge_gap  5.0
set north_pitch   0.5
set signal_layers M2-M7
set clock_layers  M4-M7
