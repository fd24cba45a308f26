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

**Signed off.** The whole sign-off command ended in SIGNOFF PASS on run
R11, a clean rebuild at commit `b95f16e` (RTL frozen at `83c35b0`) with
`signoff run --record`, and the project's own measurements, scan and
four-state checks, latency checks and equivalence proof passed on the same
databases. Every figure below comes from that commit and run unless its
row names another. `signoff/pending` is empty.

The table gives each target of the specification against the figure
measured, and the run that measured it. "flow" figures are the flow's own
extraction, "sign-off" figures the sign-off command's. Figures that rest
on the typical-only SRAM views are estimates.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, every mode, SS, 5 % OCV | slack >= 0 | +3.64 ps, func (flow: +2.31 ps); shift and capture met by over 400 ps | sign-off slack, R11 | closed (estimate at SRAM pins) |
| hold, every mode, SS/TT/FF, 5 % OCV | slack >= 0 | +3.34 ps at FF in every mode (flow: +6.35 ps) | sign-off slack, R11 | closed |
| worst setup path | | `u_window_control.nak_bitmap[26]` to `u_replay_buffer.fetch_pos[0]`, +3.64 ps | sign-off slack, R11 | |
| clock skew, each functional domain | 60 ps | core 36.2, nrx 18.4, ltx 15.3, ring 2.9 ps (sign-off, whole block: 45.0 ps) | `make measure`, R11 | closed |
| insertion delay, each functional domain | 380 ps | core 331.8, nrx 233.8, ltx 203.8, ring 168.4 ps | `make measure`, R11 | closed |
| hold-cell area | 7 % of std-cell area | 1.88 % (304.8 um2: macro pins 143.1, shift 54.9, capture 0.8, func 106.0) | `make measure`, R11 | closed |
| SLVT share of cells | 28 % | 0.69 % (789 of 113,631 cells) | `make measure`, R11 | closed |
| static IR drop, each rail | 2 % | 1.23 % worst rail (8.6 mV), 251.3 mW at TT | sign-off ir, R11 | closed (estimate) |
| utilization at the floorplan | 66 % | 66.00 % (65.72 % after repair) | floorplan, R11 | closed |
| aspect ratio | 1.5 | 1.36 (272.27 x 369.90 um core) | floorplan, R11 | closed |
| die area, the outline of the RTL freeze | 102,200 um2 | 102,104 um2 | sign-off goals, R11 | closed |
| signal layers | M1 to M7 | M1 to M7, supplies to M9 | sign-off routing, R11 | closed |
| line busy, flits waiting | 100 % | 100.00 % | bench workload, R11 | closed |
| native flits accepted | 100 % | 100.00 % | bench workload, R11 | closed |
| NAK at the pins to the first replayed beat in the line crossing | 9 core cycles | 9, worst of 20 NAKs | `make latency`, R8 | closed |
| replay read, SRAM request to the register after the 4:1 mux | 1 core cycle | 1 in all 20 | `make latency`, R8 | closed (cycles; its timing is an estimate) |
| cells | about 80,000 | 85,316 synthesized at WINDOW_FLITS 256 | sign-off size, R11 | closed |
| DRC | no class beyond a stock block's | 0 markers judged | sign-off drc, R11 | closed |
| LVS, grid, routing, placement, macros, clocks, constraints, exceptions | pass | pass | sign-off, R11 | closed |
| equivalence, synthesized and final netlists | proved | proved (equivalence checker); sign-off equiv and rtl pass | `make equivalence`, sign-off, R11 | closed |
| gate-level runs from random starts | every run | 24 of 24 on both netlists | sign-off gatesim, R11 | closed |
| coverage, lines and branches | 90 % | 99.61 %, 99.02 % | sign-off coverage, R11 | closed |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 control | sign-off mutants, R11 | closed |
| CI wall time | 30 minutes | 24.4 minutes (1,461 s) in a clean clone with an empty HOME | `.ci/run` at `b95f16e` | closed |

## Closed and open

Closed in this round: DRC rule M4.S.2, whose 194 markers came from the
GDS merge drawing the kit's SRAM abstracts into their cells, so that the
deck judged the gaps between their pins and supply bars (run R10); the
gate-level runs, where the bench now judges the line output only from the
clk_ltx edge on which the interface promises it (run R7); mutants, with a
test-mode run and directed phases for counters and rare paths (run R7);
the two fixed latencies, now measured (run R8); and the derivation of the
ECO stage's margins from the two extractions (run R9).

Open or weak points that do not fail a check:

- four mutants survive (a ring request after a core reset below the
  minimum length, and three ways into the ingress crossing's peer-reset
  flag that no port shows); run R7 gives the reason for each;
- run R9 measured the largest hold shift between the flow's extraction
  and sign-off's at 6.0 ps against the 6 ps margin, so the next layout
  change should take a 7 ps hold margin;
- the drc check ran on 213 of the die's 1,064 windows, as the command
  draws them;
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
| `make` | RTL to routed database, GDS and hand-off views (GDS, LEF, Liberty per corner, SDC per mode, pin order, netlist, SPEF, and a manifest of their checksums and commit) in `build/replay_egress/` |
| `make check-views`, `make check-views-cases` | the LEF, the Liberty models and the pin table read back against the netlist's ports, and the same check on two broken copies |
| `make test` | what CI runs (24 minutes in a clean clone): sign-off of the RTL, bench, mutants and coverage, the latency checks, the flow through detailed routing with its floorplan, scan and route checks, the early sign-off on the placed design, and the equivalence proof |
| `make signoff` | the whole sign-off run (91 minutes at four cores), then the project's own measurements and checks |
| `make model` | the two protocol models (not in CI) |
| `make measure`, `make dft-checks`, `make latency-checks`, `make equivalence` | the project's own measurements, scan and four-state checks, latency checks, and equivalence |

Open items would stand in `signoff/pending`, which is empty. The documents are in
`doc/`: the specification, the interface, integration notes, the review
table, the verification plan and the protocol models. `runs/` records every
run that decided something.
