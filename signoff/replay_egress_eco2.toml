# ----------------------------------------------------------------------
# replay_egress_eco2.toml
# Sign-off configuration of release 1.3
# ----------------------------------------------------------------------

include = ["signoff/replay_egress_eco2.limits.toml", "signoff/power_sources.toml"]
design  = "build/replay_egress_eco2/src/design.json"
patience = 3

# files.synth is release 1.2's reference, release 1.0's synthesized
# netlist with release 1.2's change, with the gates of release 1.3 added
# as new cells (make's reference stage). The synthesis of the changed
# RTL maps the FEC, CRC and parity XOR trees in another form than the
# layout carries, and the equiv check left 25 registers of those trees
# undecided against such a synthesis in runs E10 and E11. The project's
# equivalence proof shows the reference, the synthesis of release 1.3's
# RTL and the final netlist each equal to that RTL.

[files]
synth = "build/replay_egress_eco2/reference.v"
def   = "build/replay_egress_eco2/final.def"
gds   = "build/replay_egress_eco2/final.gds"

# ----------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------
# Release 1.3 rewires release 1.2's routed block, which make builds in
# build/replay_egress_eco1: the same cells in the same places, fill
# included, with new wires on M1 to M5 and their vias only. The change
# takes spares that release 1.2 placed and adds no clock sink.

[frozen]
start  = "build/replay_egress_eco1/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]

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
# Two resets in mid-traffic
# ----------------------------------------------------------------------
# The bench keeps release 1.2's twelve runs, the most that a design file
# takes, so the two runs of resets that overlap in mid-traffic stand as
# a second bench of the same top and files.

[[extra_bench]]
top      = "replay_egress_tb"
files    = ["build/replay_egress_eco2/src/tb/flit_codes_pkg.sv",
            "build/replay_egress_eco2/src/tb/replay_model_pkg.sv",
            "build/replay_egress_eco2/src/tb/replay_egress_tb.sv"]
plusargs = ["+test=reset_core_ltx", "+test=reset_nrx_core"]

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
lib   = { slow = "build/replay_egress_eco2/macros/fakeram7_256x256.lib", typical = "build/replay_egress_eco2/macros/fakeram7_256x256.lib", fast = "build/replay_egress_eco2/macros/fakeram7_256x256.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib   = { slow = "build/replay_egress_eco2/macros/fakeregfile_64x64.lib", typical = "build/replay_egress_eco2/macros/fakeregfile_64x64.lib", fast = "build/replay_egress_eco2/macros/fakeregfile_64x64.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after the floorplan"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["sib_native_data[10]",
          "sib_native_data[11]",
          "sib_native_data[12]",
          "sib_native_data[13]",
          "sib_native_data[14]",
          "sib_native_data[15]",
          "sib_native_data[17]",
          "sib_native_data[18]",
          "sib_native_data[19]",
          "sib_native_data[20]",
          "sib_native_data[21]",
          "sib_native_data[22]",
          "sib_native_data[23]",
          "sib_native_data[24]",
          "sib_native_data[25]",
          "sib_native_data[26]",
          "sib_native_data[27]",
          "sib_native_data[28]",
          "sib_native_data[29]",
          "sib_native_data[30]",
          "sib_native_data[31]"]
reason = "reserved bits of the native acknowledgement word, 0 by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["sib_ack_data[13]", "sib_ack_data[14]", "sib_ack_data[15]", "sib_ack_data[16]", "sib_ack_data[17]"]
reason = "reserved bits of the acknowledgement word, which the interface specification leaves unread"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
# Entries with a target list come first, so that the last entry takes
# only what they leave.

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.wr_gray", "u_ingress_fifo.rd_gray",
          "u_ingress_fifo.wr_phase", "u_ingress_fifo.rd_phase",
          "u_line_fifo.wr_gray", "u_line_fifo.rd_gray",
          "u_line_fifo.wr_phase", "u_line_fifo.rd_phase"]
reason = "crossing pointers in Gray code and the one-bit-step reset handshake phases, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_native_receive.drop_toggle", "u_native_receive.update_ack_toggle",
          "u_window_control.update_toggle_q", "u_window_control.drop_ack_q",
          "u_ring_node.req_toggle", "u_control_registers.ack_toggle"]
reason = "request and acknowledge toggles of the update, drop and register channels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_native_receive.u_count_crc_errors.count_gray",
          "u_native_receive.u_count_drops.count_gray",
          "u_native_receive.u_count_duplicates.count_gray",
          "u_native_receive.u_count_fec_corrected.count_gray",
          "u_native_receive.u_count_fec_uncorrectable.count_gray",
          "u_native_receive.u_count_nop_flits.count_gray"]
reason = "native receive event counters in Gray code, one bit changes per event"

[[crossing]]
scheme = "qualified"
from   = ["u_native_receive.drop_seq", "u_window_control.update_seq_q",
          "u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata",
          "u_control_registers.ack_rdata"]
reason = "words held stable from their toggle until the answer, taken only after the synchronized toggle changes"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync_core.reset_stage1", "u_reset_sync_core.reset_stage2"]
reason = "outside reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_nrx_n"]
to     = ["u_reset_sync_nrx.reset_stage1", "u_reset_sync_nrx.reset_stage2"]
reason = "outside reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ltx_n"]
to     = ["u_reset_sync_ltx.reset_stage1", "u_reset_sync_ltx.reset_stage2"]
reason = "outside reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_reset_sync_ring.reset_stage1", "u_reset_sync_ring.reset_stage2"]
reason = "outside reset pin into its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync_core.reset_stage2", "u_reset_sync_nrx.reset_stage2",
          "u_reset_sync_ltx.reset_stage2", "u_reset_sync_ring.reset_stage2"]
reason = "a domain's synchronized reset into the synchronizers by which the other domains see it"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_nrx_n", "rst_ltx_n", "rst_ring_n"]
reason = "assertion of a domain's own reset reaches its synchronous-reset registers without a clock; every register of the domain takes the reset within two edges of it, the reset is held for at least three periods, and the release is synchronized by reset_sync"
