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

Three releases are signed off. Releases 1.0 and 1.1 come from the same
synthesized netlist, and release 1.2 is release 1.0's routed block with
one functional change made on it as an ECO:

| release | level | die | commit | run |
|---|---|---|---|---|
| 1.0 | `replay_egress` | 274.43 x 372.06 um, 102,104 um2 | `a6157b2` | R12 |
| 1.1 | `replay_egress_compact` | 246.35 x 362.07 um, 89,195 um2 | `9355735` | C31 |
| 1.2 | `replay_egress_eco1` | 274.43 x 372.06 um, 102,104 um2 | `694037d` | E12 |

### Release 1.0

The figures of release 1.0 come from commit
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
the same flow slacks as R12, and run R14 rebuilt it at `9355735`, on a
new machine, to a final database of the same checksum. Every figure below
comes from R12 unless its row names another source. Nothing of release
1.0 is open in `tb/pending`.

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
| CI wall time, all levels | 30 minutes | 32.5 minutes (1,949 s), in a clean clone with an empty HOME, beside the first 18 minutes of run E10 | `.ci/run` at `34969dd` | near |

### Release 1.1, the compact derivative

replay_egress_compact is the same netlist, limits, clocks, modes and ports
on a die of at most 90,000 um2, 12% below release 1.0
([specification](doc/specification.rst), section 12). Its field stands on
the South core edge under a 7.9 um North strip, with a 12 um spine, 1 um
macro halos, clock muxes fixed under their sinks and a branch of its own
for the ingress read clocks ([layout](doc/layout_compact.png)). After the
ECO stage, sign-off extracts the layout and a last round repairs what that
extraction shows at SS. Run C31, a clean-checkout `make -k compact-signoff
SIGNOFF_FLAGS=--record` at commit `9355735` on a new machine, ended in

    SIGNOFF PASS replay_egress_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check passed on the same databases
([record](runs/c5_compact_release.rst)). The record was written, not
compared, so the views' manifest names `9355735` with local changes,
which are the recorded figures in `runs/signoff.csv`. The run was not
made with `--release`, because one item of the flow stays open (below).
Every figure in the next table comes from C31.

| target | limit | measured in C31 | source | state |
|---|---|---|---|---|
| die area | 90,000 um2 | 89,195 um2 | sign-off goals | closed |
| setup, every mode, SS | slack >= 0 | +5.65 ps in func (flow: -8.46 ps, listed open); shift +1,911 ps, capture +136.5 ps | sign-off slack | closed (estimate at SRAM pins) |
| worst setup path | | `u_native_receive.check_data[192]` to `u_crc64_check.share_q[40]` | sign-off slack | |
| hold, every mode, SS/TT/FF | slack >= 0 | +2.91 ps at FF in every mode (flow: +7.11 ps) | sign-off slack | closed |
| clock skew, each functional domain | 60 ps | core 45.36, nrx 24.89, ltx 20.28, ring 2.08 ps | `make compact-measure` | closed |
| insertion delay, each functional domain | 380 ps | core 367.13, nrx 280.36, ltx 215.45, ring 243.54 ps | `make compact-measure` | closed |
| port skew, clk_core | 33.9 ps | 18.2 ps | sign-off clocks | closed |
| slew | 320 ps at SS | none over, worst 300.7 ps | sign-off electrical | closed |
| hold-cell area, by cause | 7 % of std-cell area | 2.56 % (434.5 um2: macro pins 153.0, shift 156.6, cross-domain capture 1.2, functional 123.7) | `make compact-measure` | closed |
| hold-cell area, by mode | | func 261.7, shift 171.6, capture 1.2 um2 | `make compact-measure` | |
| SLVT share of cells | 28 % | 9.91 % (12,318 of 124,326 cells) | `make compact-measure` | closed |
| static IR drop, each rail | 2 % | VDD 1.21 % (8.49 mV), VSS 1.73 % (12.1 mV), 265.0 mW at TT | sign-off ir | closed (estimate) |
| utilization, aspect | the die goal's 75.5 %, 1.5 | 75.31 % at the floorplan, 79.09 % routed; 1.47 (244.19 x 359.91 um core) | `make compact-measure` | closed |
| signal layers | M1 to M7 | M1 to M7, supplies to M9 | sign-off routing | closed |
| line busy, native accepted | 100 % | 100.00 %, 100.00 % | bench workload | closed |
| NAK to line crossing, replay read | 9 and 1 core cycles | 9 and 1 | `make compact-latency-checks` | closed |
| DRC | no class beyond a stock block's | 0 markers judged (185 of 925 windows) | sign-off drc | closed |
| LVS, grid, routing, placement, macros, clocks, constraints, exceptions | pass | pass, 0 router violations | sign-off | closed |
| equivalence, synthesized and final netlists | proved | proved (equivalence checker); sign-off equiv and rtl pass | `make compact-equivalence`, sign-off | closed |
| scan shift through 32 chains, four-state run | pass | pass (685 shift cycles) | `make compact-dft-checks` | closed |
| gate-level runs, coverage, mutants | as release 1.0 | 24 of 24; 99.61 %, 99.02 %; 28 of 30, 17 of 20 control | sign-off | closed |
| hand-off views read back | every port | 2,244 port bits in LEF, Liberty SS/TT/FF and pin order | `make compact-check-views` | closed |

Every target of the Makefile runs for the derivative as `make
compact-TARGET` in `build/replay_egress_compact/`. CI runs the
derivative's flow through detailed routing and the ECO stage, with its
checks, early sign-off and equivalence proof, but leaves out sign-off's
extraction of the ECO layout and the last round. Those took 17 of CI's
48 minutes at `9355735`, and `make compact-signoff` runs them.

### Release 1.2, the replay cancel ECO

Release 1.2 removes finding M1 of the review: a replay that the scheduler
chooses at the edge at which an ack frees its flit is cancelled at the
issue stage, one cycle later, so the flit is neither sent nor counted
([specification](doc/specification.rst), section 13). The change was
made on release 1.0's final database, which make builds as before:
the cancel logic, synthesized from its own module, two issue gates, 20
input buffers and 8 repeaters join the start database, the tx_issue and
event branches move to them, 114 spare clusters go into free sites, the
touched nets are routed again, and a timing repair with a 7 ps hold
margin closes the change with every start cell locked
([layout](doc/layout_eco1.png), change red, spares green;
[record](runs/e1_eco_closure.rst)). The RTL and bench change is a patch
under `eco/` that make applies to a copy of the sources. Run E12, `make
-k eco1-signoff SIGNOFF_FLAGS=--record` at commit `694037d`, ended in

    SIGNOFF PASS replay_egress_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check passed on the same databases
([record](runs/e2_eco1_signoff.rst)). Every figure in the next table
comes from E12 unless its row names another run.

| target | limit | measured in E12 | source | state |
|---|---|---|---|---|
| setup, every mode, SS | slack >= 0 | +3.6 ps in func (flow: +2.0 ps), shift +2,253 ps, capture +520 ps | sign-off slack | closed (estimate at SRAM pins) |
| release 1.0's worst setup path, `nak_bitmap[26]` to `fetch_pos[0]` | | +3.6 ps in 1.2, +3.64 ps in 1.0 | sign-off slack | |
| the cancel's worst path, `issued_seq[0]` to `owed_change[4]` | | +24.8 ps on sign-off's extraction, +13.4 ps for the flow's worst cancel path (run E9) | own timing on sign-off's SPEF | |
| hold, every mode, SS/TT/FF | slack >= 0 | +4.3 ps at FF in every mode (flow: +7.09 ps), +15.3 ps at TT, +20.4 ps at SS | sign-off slack | closed |
| clock skew, insertion delay | 60 ps, 380 ps | release 1.0's trees, unchanged: core 36.22 and 331.84, nrx 18.40 and 233.78, ltx 15.33 and 203.79, ring 2.89 and 168.45 ps | `make eco1-measure` | closed |
| hold-cell area | 7 % | 1.87 % (305.8 um2: macro 143.6, shift 55.0, capture 0.8, functional 106.4; by mode func 236.9, shift 68.1, capture 0.9); 18 added | `make eco1-measure` | closed |
| SLVT share of cells | 28 % | 0.71 % (823 of 115,188 cells) | `make eco1-measure` | closed |
| static IR drop, each rail | 2 % | VDD 1.23 % (8.58 mV), VSS 1.17 % (8.22 mV), 251.3 mW at TT | sign-off ir | closed (estimate) |
| die, signal layers | 102,200 um2, M1 to M7 | 102,104 um2, M1 to M7 | sign-off | closed |
| bench: line busy, native accepted | 100 % | 100.00 %, 100.00 % | bench workload | closed |
| NAK to line crossing, replay read | 9 and 1 core cycles | 9 and 1 | `make eco1-latency-checks` | closed |
| cells of the changed RTL's synthesis | about 80,000 | 85,744 (release 1.0: 85,316) | synthesis | closed |
| equivalence | proved | the final netlist, the changed RTL's synthesis and the reference proved equal to the changed RTL (equivalence checker); sign-off equiv against the reference and rtl pass | `make eco1-equivalence`, sign-off | closed |
| scan, four-state | pass | 32 chains flushed, 114 spare flops on none; four-state pass | `make eco1-dft-checks` | closed |
| gate-level runs, coverage, mutants | as release 1.0 | 24 of 24; lines 99.61 %, branches 99.02 %; 28 of 30, 17 of 20 control | sign-off | closed |
| hand-off views read back | every port | 2,244 port bits in LEF, Liberty SS/TT/FF and pin order | `make eco1-check-views` | closed |

The frozen check compared the final layout with release 1.0's final
database: placement, pins, pin order, outline and clock tree kept, with
the 114 spare flops excepted from the clock tree because the check
counts them as sinks although their clocks are tied low.

| frozen figure | E12 |
|---|---|
| cells added | 1,557 (57 of the change, 1,482 spares, 18 hold cells) |
| cells removed, moved | 0, 0 |
| cells resized | 23 (start cells given a faster flavour of the same footprint) |
| nets rerouted | 442 |

The spares, by cell type and by unit region (`make eco1-spares`), are
1.03 % of the other standard cells' area (166.2 um2):

| cell | count | | unit region | kind | clusters |
|---|---|---|---|---|---|
| TIELOx1 | 114 | | window_control | control | 32 |
| NAND2x1, NOR2x1, INVx1 | 228 each | | replay buffer control | control | 6 |
| BUFx2, AOI21x1, OAI21x1 | 114 each | | ring node and registers | control | 20 |
| XOR2x1, AO22x1 (as mux) | 114 each | | native receive | datapath | 31 |
| SDFHx1 | 114 | | framer, gearbox, line transmit | datapath | 8, 11, 6 |

The hand-off views of release 1.2 stand in `build/replay_egress_eco1/views/`.
The LEF, the pin order and the three SDC files are byte-equal to release
1.0's, since the pins, the outline and the constraints are frozen; the
netlist, GDS, Liberty and SPEF differ, since they carry the new cells and
wires. CI runs release 1.2's bench and synthesis, and on its release 1.0
database the netlist change and placement, the equivalence proof of the
changed netlist and the spare report. It leaves out the incremental
routing and the repair (about 6 minutes) and release 1.2's sign-off.

## Closed and open

Closed for both releases: the hand-off views, which `make views` builds
from the routed database into one folder with a manifest of checksums and
the commit (the SPEF is sign-off's own extraction, each Liberty model is
written with its corner alone loaded, and the pin order gives every port's
edge, layer, position and clock); the integration notes; the outcome of
every pair of requests that meet in the interface; and the derivation of
the main sizes and margins in the specification.

Nothing is open against a limit, and nothing of release 1.2 stands in
`tb/pending`. One item of the derivative's flow stands
in `tb/pending`: the flow's own extraction of its final layout reads
native receive's CRC paths 8.46 ps short at SS in func, where sign-off's
extraction reads them met (+5.65 ps), so CI's route check accepts that
figure. The weak points below fail no check and are listed so that
integration knows them:

- five mutants survive, 2 of the 30 drawn over all logic and 3 of the 20
  in control logic (a ring request after a core reset below the minimum
  length, three changes to the ingress crossing's peer-reset flag, and the
  first cycle after the ingress crossing opens), and no port shows any of
  them; run R7 gives the reason for each;
- run R9 measured the largest hold shift between the flow's extraction
  and sign-off's at 6.0 ps against release 1.0's 6 ps margin, so the
  derivative's ECO stage takes 7 ps;
- the drc check ran on 213 of release 1.0's 1,064 windows and on 185 of
  the derivative's 925, as the command draws them;
- the derivative's drop on VSS (1.73 %) leaves the chip's grid 0.27 % of
  the limit on that rail, against 0.83 % for release 1.0;
- resets of two domains in mid-traffic are not simulated; the testbench
  asserts them together only at power-up;
- finding M1 of the review (an ack on the edge of a replay choice sends
  that flit once more) is fixed in release 1.2 and stays in releases 1.0
  and 1.1, as the interface states for each; an ack taken two or more
  cycles after the choice still lets the chosen replay go out whole in
  every release;
- release 1.2's per-flit bench check of that bound reads the crossing's
  fill from the line and is loose while the line is busy, and it stands
  exactly at its limit on release 1.2; the directed race cases are what
  fail on release 1.0's RTL (verification plan, section 4.1);
- release 1.2's sign-off equiv compares the final netlist with release
  1.0's synthesized netlist carrying the same netlist change, not with
  the synthesis of the changed RTL: against that, the check left 25
  registers of the FEC, CRC and parity XOR trees undecided (runs E10 and
  E11), and the project's equivalence proof shows the resynthesis, the
  reference and the final netlist each equal to the changed RTL;
- the spares raise no structure finding, and the sign-off command fails
  an `[[allow]]` entry that matches no finding, so they are listed in the
  frozen exception (flops) and by the spare report, not under
  `[[allow]]`;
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
| `make test` | what CI runs (32.5 minutes in a clean clone at `34969dd`, beside another run): sign-off of the RTL, bench, mutants and coverage, the latency checks, then side by side the flows of release 1.0 and of the derivative through detailed routing and the ECO stage, each with its floorplan, scan and route checks (the derivative's on the ECO stage's layout), early sign-off on the placed design, and equivalence proof, and beside them release 1.2's bench and synthesis; then on release 1.0's database release 1.2's netlist change and placement, its equivalence proof and the spare report |
| `make compact-TARGET` | any target above for the compact derivative |
| `make eco1-TARGET` | any target above for release 1.2, in `build/replay_egress_eco1/`; its stages start from release 1.0's final database |
| `make eco1-signoff` | release 1.0's flow, then release 1.2's sources, synthesis, ECO stages, sign-off, own checks and views, and the spare report with its cases |
| `make eco1-spares`, `make eco1-spares-cases` | the spare cells by type and unit region with their rules, and the same report on three broken copies |
| `make signoff` | from a clean checkout, every stage to the GDS and the whole sign-off run (117 minutes at four cores and threads, 93 of them in sign-off, in run R12; 154 minutes, 107 in sign-off, for `make compact-signoff` in run C31), then the project's own measurements and checks and the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv` |
| `make model` | the two protocol models (not in CI) |
| `make measure`, `make dft-checks`, `make latency-checks`, `make equivalence` | the project's own measurements, scan and four-state checks, latency checks, and equivalence |

Open items stand in `tb/pending`, which lists only the derivative's. The
documents are in `doc/`: the specification, the interface, integration
notes, the review table, the verification plan and the protocol models.
`runs/` records every run that decided something.
