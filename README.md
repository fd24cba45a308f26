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

The picture shows the routed block of run R5: the replay macros in four
slice blocks around the horizontal spine, the ingress crossing macros in
the West band and the line crossing macros in the East band.

## Status

**Not signed off.** The figures below come from commit `474bd52`
(RTL frozen at `83c35b0`), run R6 of `runs/` and the sign-off slack and
electrical checks on it, or from run R5 (flow commit `030665a`, identical
to R6 up to routing) and the whole sign-off run of that database, as each
row names. Figures that rest on the
typical-only SRAM views are estimates.

The table gives each target of the specification against the figure
measured, and the run that measured it. "flow" figures are the flow's own
extraction, "sign-off" figures the sign-off command's.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, func, SS, 5 % OCV | slack >= 0 | +3.6 ps (flow: +2.31 ps) | sign-off slack, R6 | closed |
| setup, shift and capture, SS | slack >= 0 | met (flow: +2,246.7 / +431.6 ps) | sign-off, R5 | closed |
| hold, every mode, SS/TT/FF | slack >= 0 | +3.3 ps worst (flow: +6.35 ps) | sign-off slack, R6 | closed |
| clock skew, each functional domain | 60 ps | core 36.2, nrx 18.4, ltx 15.3, ring 2.9 ps | `make measure`, R5 and R6 | closed |
| insertion delay, each functional domain | 380 ps | core 331.8, nrx 233.8, ltx 203.8, ring 168.4 ps | `make measure`, R5 and R6 | closed |
| hold-cell area | 7 % of std-cell area | 1.88 % (304.8 um2: macro pins 143.1, shift 54.9, capture 0.8, func 106.0) | `make measure`, R6 | closed |
| SLVT share of cells | 28 % | 0.69 % (789 of 113,631 cells) | `make measure`, R6 | closed |
| static IR drop, each rail | 2 % | 1.22 % worst rail (8.6 mV), 249.6 mW at TT | sign-off ir, R5 | closed (estimate) |
| utilization at the floorplan | 66 % | 66.00 % (65.72 % after repair) | floorplan, R5 | closed |
| aspect ratio | 1.5 | 1.36 (272.27 x 369.90 um core) | floorplan, R5 | closed |
| signal layers | M1 to M7 | M1 to M7, supplies to M9 | sign-off routing, R5 | closed |
| line busy, flits waiting | 100 % | 100.00 % | bench workload | closed |
| native flits accepted | 100 % | 100.00 % | bench workload | closed |
| NAK at pins to first replayed beat in the line crossing | 9 core cycles | 9 edges by construction | specification 5.1 | closed (not measured in a run) |
| cells | about 80,000 | 85,364 synthesized at WINDOW_FLITS 256 | synthesis, R5 | closed |
| DRC | no class beyond a stock block's | 194 markers of M4.S.2 at the replay macros' pin edges and under the North pins | sign-off drc, R5 and R6 | open |
| LVS, grid, routing, placement, macros, clocks, constraints, exceptions | pass | pass (clock skew 45.0 ps, clock slew 28.4 ps at sign-off) | sign-off, R5 | closed |
| equivalence, synthesized and final netlists | proved | proved (equivalence checker; sign-off equiv and rtl pass) | `make equivalence`, sign-off, R5 | closed |
| gate-level runs from random starts | pass | every run fails at 40.8 ns: the bench judges ltx before the line reset acts | sign-off gatesim, R5 | open |
| coverage, lines and branches | 90 % | pass | sign-off coverage on the bench of commit 5bab568 | closed |
| structure and crossings | pass | pass after the listings of commit bd690be | sign-off, `--only crossings,structure` on R5 | closed |
| mutants | 26 of 30, 14 of 20 control | 22 of 30, 16 of 20 control | sign-off mutants | open |


## Closed and open

Closed since R5: setup and hold in every mode and corner at sign-off
(run R6, `signoff run --only slack,electrical`), by SLVT swaps and a 6 ps
hold margin in the ECO stage. Closed before: the whole RTL with its bench, the reference model and the two
protocol models; the flow from RTL to a routed, filled database, GDS and
hand-off views, with scan, clock trees, hold repair by mode and cause, and
a scripted ECO stage; clock skew and insertion, hold-cell area, SLVT share,
utilization and static drop within their limits; LVS, routing, grid,
placement, macros, power, electrical, corners, parasitics and equivalence
pass at sign-off.

Open, each listed with its figure in `signoff/pending`:

- 194 DRC markers of rule M4.S.2, at M4 pin access near the North pins and
  the replay macros' pins;
- the gate-level runs fail from random start states at 40.8 ns: the
  bench judges the line output at the first clk_ltx edge, before the line
  reset has acted, where the interface only promises 0 from that edge on;
  the bench needs that guard;
- mutants: 22 of 30 caught against 26, with eight survivors that need
  better tests (four of them show only in test mode);
- runs/signoff.csv has no recorded row yet, so the sign-off check
  'record' cannot pass.

The whole sign-off command has not run on R6; its drc check alone ran
and showed the same 194 markers. The whole sign-off run of R5 took 90 minutes at four cores and ended
SIGNOFF FAIL with 20 checks passed; its lines are summarized in
runs/r5_freeze.rst.

The block is flat, so flat timing across a hierarchy does not apply. The
SRAM views are typical only, so every figure that rests on them (the
replay read, macro-pin hold, the macros' power and the drop) is an
estimate. The RTL is frozen at `83c35b0` (runs/r5_freeze.rst).

## Using it

The project needs the sign-off command `signoff` (version 1.6), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout and
the tools named in [tools/README.rst](tools/README.rst), which also says
which tool runs each step.

| command | what it does |
|---|---|
| `make` | RTL to routed database, GDS and hand-off views (GDS, LEF, Liberty per corner, SDC per mode, pin order, netlist, SPEF) in `build/replay_egress/` |
| `make test` | what CI runs: sign-off of the RTL, bench and mutants, the flow through detailed routing with its floorplan, scan and route checks, the early sign-off on the placed design, and the equivalence proof |
| `make signoff` | the whole sign-off run, then the project's own measurements and checks |
| `make model` | the two protocol models (not in CI) |
| `make measure`, `make dft-checks`, `make equivalence` | the project's own measurements, scan and four-state checks, and equivalence |

Open items stand in `signoff/pending`. The documents are in
`doc/`: the specification, the interface, integration notes, the review
table, the verification plan and the protocol models. `runs/` records every
run that decided something.
