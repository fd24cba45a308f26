# replay_egress

replay_egress is the egress flit replay adapter of a PCI Express 6.0 x16
optical link extender. It takes native 256-byte flits from the native PHY as
1024-bit half-flits, checks and corrects them (FEC, CRC-64), holds every
sequenced flit in a 512-flit replay buffer until the far end acknowledges
it, and sends it on the optical line as a 272-byte extended flit with its
own 12-bit sequence and two interleaved RS(136,130) codes, packed into
128-byte line beats. Selective NAKs and a replay timer drive the replays.
The block is built flat in ASAP7 with 48 SRAM macros, a 1.475 GHz core
clock and three asynchronous clocks (native receive 1.0 GHz, line transmit
1.125 GHz, register ring 100 MHz), in three modes (func, shift, capture).

<img src="doc/layout.png" alt="routed layout of replay_egress" width="240">

The picture shows the routed block: the 16 replay macros (grey) in four
slice blocks around the horizontal spine, the ingress crossing macros in
the West band and the line crossing macros in the East band, the placed
standard cells (yellow) and the signal wires of M4 and M6 (red) and of M5
and M7 (blue). The macros are drawn over the wires that cross them. M1 to
M3, the supply rails and straps and M8 and M9 are left out.

## Status

**Release 1.0, signed off.** The figures of release 1.0 come from commit
`a6157b2` (RTL frozen at `83c35b0`), which run R12 rebuilt from a clean
checkout with `make signoff SIGNOFF_FLAGS=--release`. That ran the whole
sign-off command with the release bars and then the project's own
measurements, scan and four-state checks, latency checks, equivalence
proof and hand-off views on the same databases. The sign-off command
ended in

    SIGNOFF PASS replay_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every own check passed. The commits after `a6157b2` copy the GDS into
the views folder, add the compact derivative and give the flow scripts
options that release 1.0 does not set. Run R13 rebuilt release 1.0 at
`e340e30` with the same netlist, LEF, pin order, Liberty and SDC views and
the same flow slacks as R12, and the two later changes to a stage that
release 1.0 runs left its database the same. Every figure below comes
from R12 unless its row names another source. Nothing of release 1.0 is
open in `tb/pending`.

The table gives each target of the specification against the figure
measured. "flow" figures are the flow's own extraction, "sign-off" figures
the sign-off command's. Figures that rest on the typical-only SRAM views
are estimates.

| target | limit | measured in R12 | source | state |
|---|---|---|---|---|
| setup, every mode, SS, 5 % OCV | slack >= 0 | +3.64 ps, func (flow: +2.31 ps); shift and capture met by over 400 ps | sign-off slack | closed (estimate at SRAM pins) |
| hold, every mode, SS/TT/FF, 5 % OCV | slack >= 0 | +3.34 ps at FF in every mode (flow: +6.35 ps) | sign-off slack | closed |
| worst setup path | | `u_window_control.nak_bitmap[26]` to `u_replay_buffer.fetch_pos[0]`, +3.64 ps | sign-off slack | |
| clock skew, each functional domain | 60 ps | core 36.2, nrx 18.4, ltx 15.3, ring 2.9 ps (sign-off, whole block: 45.0 ps) | `make measure` | closed |
| insertion delay, each functional domain | 380 ps | core 331.8, nrx 233.8, ltx 203.8, ring 168.4 ps | `make measure` | closed |
| hold-cell area, by cause | 7 % of std-cell area | 1.88 % (304.8 um2: macro pins 143.1, shift 54.9, cross-domain capture 0.8, functional 106.0) | `make measure` | closed |
| hold-cell area, by mode | | func 235.9, shift 68.1, capture 0.9 um2 | `make measure` | |
| SLVT share of cells | 28 % | 0.69 % (789 of 113,631 cells) | `make measure` | closed |
| static IR drop, each rail | 2 % | VDD 1.23 % (8.58 mV), VSS 1.17 % (8.22 mV), 251.3 mW at TT | sign-off ir | closed (estimate) |
| utilization | 66 % at the floorplan | 65.72 % of the core at the floorplan, 68.34 % routed | `make measure` | closed |
| aspect ratio | 1.5 | 1.36 (272.27 x 369.90 um core) | `make measure` | closed |
| die area, the outline of the RTL freeze | 102,200 um2 | 102,104 um2 | sign-off goals | closed |
| signal layers | M1 to M7 | M1 to M7, supplies to M9 | sign-off routing | closed |
| line busy, flits waiting | 100 % | 100.00 % | bench workload | closed |
| native flits accepted | 100 % | 100.00 % | bench workload | closed |
| NAK at the pins to the first replayed beat in the line crossing | 9 core cycles | 9, worst of 20 NAKs | `make latency-checks` | closed |
| replay read, SRAM request to the register after the 4:1 mux | 1 core cycle | 1 in all 20 | `make latency-checks` | closed (cycles; its timing is an estimate) |
| cells | about 80,000 | 85,316 synthesized at WINDOW_FLITS 256 | sign-off size | closed |
| DRC | no class beyond a stock block's | 0 markers judged | sign-off drc | closed |
| LVS, grid, routing, placement, macros, clocks, constraints, exceptions | pass | pass | sign-off | closed |
| equivalence, synthesized and final netlists | proved | proved (equivalence checker); sign-off equiv and rtl pass | `make equivalence`, sign-off | closed |
| gate-level runs from random starts | every run | 24 of 24 on both netlists | sign-off gatesim | closed |
| coverage, lines and branches | 90 % | 99.61 %, 99.02 % | sign-off coverage | closed |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 control | sign-off mutants | closed |
| figures against the recorded run R11 | within 2 % | within 2 % | sign-off record | closed |
| hand-off views read back | every port | 2,244 port bits in LEF, Liberty SS/TT/FF and pin order | `make check-views` | closed |
| CI wall time | 30 minutes | 26.0 minutes (1,558 s) with both levels' flows through routing, in a clean clone with an empty HOME | `.ci/run` at `36326cc` | closed |

## Compact derivative, not signed off

replay_egress_compact is the same netlist, limits, clocks, modes and ports
on a die of at most 90,000 um2, 12% below release 1.0
([specification](doc/specification.rst), section 12). Its field stands on
the South core edge under a 7.9 um North strip, with a 12 um spine, 1 um
macro halos and clock muxes fixed under their sinks
([layout](doc/layout_compact.png)). It is not signed off, and release 1.1
is not made: run C25, a clean-checkout `make -k compact-signoff` at commit
`200ea4c`, ended in

    SIGNOFF FAIL replay_egress_compact (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every figure below comes from C25 unless its row names another run
([record](runs/c3_compact_signoff.rst)). Commit `4d2698a` then gave the
ingress read clocks their own branch by default and added a last round
on sign-off's own extraction after the ECO stage
([record](runs/c4_compact_signoff_round.rst)). Run C29 took that round
on the layout of run C26, and sign-off passed slack, clocks and
electrical there (`--only slack,clocks,electrical`, not a whole run).
`make compact-measure` on the same layout passed the core tree (367.13
ps, 45.36 ps of skew), hold cells (2.56 %) and SLVT (9.91 %). A first
clean-checkout run at `4d2698a` stopped at sign-off's extraction of the
ECO layout, because the Makefile named the SRAM views before defining
them. The clean-checkout run C30 at `2c869af` had passed every sign-off
check that it had reported (slack in every mode and corner, electrical,
IR, DRC, LVS, bench, mutants and 14 more), but it had not ended. The
clocks check, the summary and the project's own scripts were not read, so
the rows below stay as C25 gave them.

| target | limit | measured | source | state |
|---|---|---|---|---|
| die area | 90,000 um2 | 89,195 um2 (246.35 x 362.07 um) | sign-off goals | closed |
| setup, every mode, SS | slack >= 0 | -19.0 ps in func (5 of 35,880 endpoints, South scan inputs); shift and capture met by over 130 ps; met in every mode in run C29 | sign-off slack | open until a whole run |
| hold, every mode, SS/TT/FF | slack >= 0 | +1.70 ps at FF | sign-off slack | closed |
| clock skew, core | 60 ps | 71.78 ps (nrx 27.3, ltx 20.4, ring 2.1) | `make compact-measure` | open |
| insertion delay, core | 380 ps | 390.70 ps (nrx 280.1, ltx 215.6, ring 245.7); 367.13 ps and 45.36 ps of skew in run C29 | `make compact-measure` | open until a whole run |
| port skew, clk_core | 33.9 ps | 36.7 ps at one write_data register; passed in run C29 | sign-off clocks | open until a whole run |
| slew | 320 ps at SS | 8 pins of shift hold cells over, worst 340.9 ps; none in run C29 | sign-off electrical | open until a whole run |
| hold-cell area | 7 % | 2.56 % (426.4 um2: macro pins 175.3, shift 111.7, capture 14.6, functional 124.8) | `make compact-measure` | closed |
| SLVT share | 28 % | 0.78 % | `make compact-measure` | closed |
| static IR drop | 2 % | VDD 1.22 % (8.57 mV), VSS 1.38 % (9.64 mV), 263.3 mW at TT | sign-off ir | closed (estimate) |
| utilization, aspect | the die goal's 75.5 %, 1.5 | 75.21 % at the floorplan, 78.73 % routed; 1.47 | `make compact-measure` | closed |
| DRC, LVS, routing, grid, placement, macros | pass | pass, 0 router violations | sign-off | closed |
| bench, coverage, mutants, equivalence, gate-level runs | as release 1.0 | pass | sign-off | closed |
| scan shift, four-state, latency (9 and 1 cycles), equivalence proof | pass | pass | `make compact-dft-checks` and the others | closed |
| hand-off views with manifest, read back | every port | 2,244 port bits in LEF, Liberty SS/TT/FF and pin order | `make compact-views compact-check-views` | built from a run that is not signed off |

Release 1.0 rebuilt unchanged beside the derivative (run R13): the same
netlist, LEF, pin order, Liberty and SDC views, and the same flow slacks.
Every target of the Makefile runs for the derivative as `make
compact-TARGET` in `build/replay_egress_compact/`. Its open items stand in
`tb/pending`.

## Closed and open

Closed for the release: the hand-off views, which `make views` builds
from the routed database into one folder with a manifest of checksums and
the commit (the SPEF is sign-off's own extraction, each Liberty model is
written with its corner alone loaded, and the pin order gives every port's
edge, layer, position and clock); the integration notes; the outcome of
every pair of requests that meet in the interface; and the derivation of
the main sizes and margins in the specification.

Nothing is open against a limit. The weak points below fail no check and
are listed so that integration knows them:

- five mutants survive, 2 of the 30 drawn over all logic and 3 of the 20
  in control logic (a ring request after a core reset below the minimum
  length, three changes to the ingress crossing's peer-reset flag, and the
  first cycle after the ingress crossing opens), and no port shows any of
  them; run R7 gives the reason for each;
- run R9 measured the largest hold shift between the flow's extraction
  and sign-off's at 6.0 ps against the 6 ps margin, so the next layout
  change should take a 7 ps hold margin;
- the drc check ran on 213 of the die's 1,064 windows, as the command
  draws them;
- resets of two domains in mid-traffic are not simulated; the testbench
  asserts them together only at power-up;
- finding M1 of the review (an ack on the edge of a replay choice sends
  that flit once more) is left as the interface states it;
- the SRAM views are typical only, so every figure that rests on them
  (the replay read, macro-pin hold, the macros' power and the drop) is an
  estimate.

The block is flat, so flat timing across a hierarchy does not apply.

## Using it

The project needs the sign-off command `signoff` (version 1.6), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout and
the tools named in [tools/README.rst](tools/README.rst), which also says
which tool runs each step.

| command | what it does |
|---|---|
| `make` | RTL to routed database, GDS and hand-off views (GDS, LEF, Liberty per corner, SDC per mode, pin order, netlist, SPEF per corner, and a manifest of their checksums and commit) in `build/replay_egress/views/` |
| `make check-views`, `make check-views-cases` | the LEF, the Liberty models and the pin table read back against the netlist's ports, and the same check on two broken copies |
| `make test` | what CI runs (26 minutes in a clean clone): sign-off of the RTL, bench, mutants and coverage, the latency checks, then side by side the flows of release 1.0 and of the derivative through detailed routing and the ECO stage, each with its floorplan, scan and route checks, early sign-off on the placed design, and equivalence proof |
| `make compact-TARGET` | any target above for the compact derivative |
| `make signoff` | from a clean checkout, every stage to the GDS and the whole sign-off run (117 minutes at four cores and threads, 93 of them in sign-off), then the project's own measurements and checks and the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make model` | the two protocol models (not in CI) |
| `make measure`, `make dft-checks`, `make latency-checks`, `make equivalence` | the project's own measurements, scan and four-state checks, latency checks, and equivalence |

Open items stand in `tb/pending`, which lists only the derivative's. The
documents are in `doc/`: the specification, the interface, integration
notes, the review table, the verification plan and the protocol models.
`runs/` records every run that decided something.
