# ----------------------------------------------------------------------
# replay_egress.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------

include = "signoff/replay_egress.limits.toml"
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

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"
