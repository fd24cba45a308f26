# ----------------------------------------------------------------------
# replay_egress.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = ["signoff/replay_egress.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/replay_egress/synth.v"
def   = "build/replay_egress/final.def"
gds   = "build/replay_egress/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
# The kit's simulation models do not serve: the single-port model ORs
# writes into the word, and the two-clock model has other ports.
#
# The Liberty views are the kit's typical ones without their power
# groups, written by make macro-views. The kit's power figures are
# placeholders, and [power] macro_mw adds the specification's power at
# full access to each macro, so the kit's views would count every macro
# twice. The kit has no other corner, so one view serves every role.

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]
lib   = { slow = "build/replay_egress/macros/fakeram7_256x256.lib", typical = "build/replay_egress/macros/fakeram7_256x256.lib", fast = "build/replay_egress/macros/fakeram7_256x256.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib   = { slow = "build/replay_egress/macros/fakeregfile_64x64.lib", typical = "build/replay_egress/macros/fakeregfile_64x64.lib", fast = "build/replay_egress/macros/fakeregfile_64x64.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
