# replay_egress

replay_egress is the egress flit replay adapter of a PCI Express 6.0 x16
optical link extender. It takes native 256-byte flits from the native PHY as
1024-bit half-flits, checks and corrects them (FEC, CRC-64), holds every
sequenced flit in a replay buffer of 16 SRAM macros until the far end
acknowledges it, and sends it on the optical line as a 272-byte extended
flit with its own 12-bit sequence and two interleaved RS(136,130) codes,
packed into 128-byte line beats. The replay window is 256 flits
(`WINDOW_FLITS`), 484 ns at the line rate and about 31 m of fiber: inside
the accepted range of 256 to 512 flits, and short of the planned 512 flits
and 80 m (specification, section 11). Selective NAKs and a replay timer
drive the replays. The block is built flat in ASAP7 with 48 SRAM macros,
a 1.475 GHz core clock and three asynchronous clocks (native receive
1.0 GHz, line transmit 1.125 GHz, register ring 100 MHz), in three modes
(func, shift, capture).

<img src="doc/layout_eco2.png" alt="routed layout of replay_egress, release 1.3" width="240">

The picture shows release 1.3's routed block: the 16 replay macros (grey)
in four slice blocks around the horizontal spine, the ingress crossing
macros in the West band and the line crossing macros in the East band,
the placed standard cells (yellow) and the signal wires of M4 and M6
(red) and of M5 and M7 (blue). Release 1.2's change is marked red, its
spare clusters green and the 14 spares that release 1.3 took violet. The
macros are drawn over the wires that cross them; M1 to M3, the supplies
and M8 and M9 are left out. ``flow/picture.py`` draws it from the GDS
(``make eco2-picture``), and ``make eco2-close-picture`` draws the
rewired region alone (doc/layout_eco2_close.png).

## Status

Four releases are signed off. Releases 1.0 and 1.1 come from the same
synthesized netlist; release 1.2 is release 1.0's routed block with one
functional ECO, and release 1.3 is release 1.2's with a metal-only ECO.
The target tables of releases 1.0 to 1.2 stand in the release notes
(doc/release_notes.rst), with the figures of their runs.

| release | level | BLOCK_ID | change | commit | run | sign-off |
|---|---|---|---|---|---|---|
| 1.0 | `replay_egress` | 0x5245_0001 | first release, 274.43 x 372.06 um | `a6157b2` | R12 | PASS, release bars |
| 1.1 | `replay_egress_compact` | 0x5245_0001 | same netlist on 246.35 x 362.07 um | `9355735` | C31 | PASS, recorded |
| 1.2 | `replay_egress_eco1` | 0x5245_0001 | replay cancel, functional ECO on 1.0 | `0191ea7` | E13 | PASS, release bars |
| 1.3 | `replay_egress_eco2` | 0x5245_0002 | revision field, metal-only ECO on 1.2 | `89f0654` | E18 | PASS, recorded |

Every run in the table was made from a clean checkout. Release 1.2 was
first recorded by run E12 at `694037d`, and run E13 repeated it with the
release bars from a fresh clone of `0191ea7`, where the command took the
derivative's own row of `tb/pending` for no open item of release 1.2.

## Release 1.3

Release 1.3 gives BLOCK_ID a revision field in bits 7:0, 0x02, so that
software can tell a part in which a replay chosen at the edge at which an
ack frees its flit is cancelled (releases 1.2 and 1.3 do that, but only
1.3 says so) from one that may send it (specification, section 14). The
answer stage of the register file takes the revision when access_addr
selects BLOCK_ID; in the layout that is eight AO22 spares ahead of the
direct path of ack_rdata[7:0], their selects from the existing address
decode through two buffer spares and an inverter spare, and each
revision bit from the cluster's tie cell or an inverter on it, so that a
later metal change can set any bit. No cell was added, removed, moved or
resized. The change is a gate netlist and a port table under `eco/`,
which a mapping stage puts onto the nearest free spares, and a routing
stage that holds every other wire. Run E18, `make -k eco2-signoff
SIGNOFF_FLAGS=--record` from a clean checkout of `89f0654`, ended in

    SIGNOFF PASS replay_egress_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's measurements, scan shift through every chain, four-state
runs, latency checks, equivalence proofs of the synthesis, the final
netlist and the reference, the views with their read-back check and
broken cases, the spare report with its map, and the comparison with
release 1.2's netlist passed on the same databases (run record E18). Every figure below comes from E18 unless its row names
another run; "flow" figures are the flow's own extraction.

| target | limit | measured | source | state |
|---|---|---|---|---|
| setup, every mode, SS, 5 % OCV | slack >= 0 | +3.6 ps in func (release 1.2's worst path; flow: +2.0 ps), shift and capture met | sign-off slack | closed (estimate at SRAM pins) |
| release 1.0's worst setup path, `nak_bitmap[26]` to `fetch_pos[0]` | | +3.5 ps in 1.3 on sign-off's extraction (1.2: +3.6, 1.0: +3.64) | own timing on E18's SPEF | |
| the change's worst path, `access_addr[3]` to `ack_rdata[5]` | | +44.7 ps on sign-off's extraction (flow: +28.6 ps, E16); hold +85.0 ps at FF | own timing on E18's SPEF | |
| the read path it joins, into `ack_rdata[7:0]`, in 1.2's database | | +88.2 ps (flow) | `make eco2-start-timing` | |
| hold, every mode, SS/TT/FF | slack >= 0 | +4.3 ps at FF in every mode (release 1.2's paths) | sign-off slack | closed |
| clock skew, insertion delay | 60 ps, 380 ps | release 1.2's trees, unchanged: core 36.22 and 331.84, nrx 18.40 and 233.78, ltx 15.33 and 203.79, ring 2.89 and 168.46 ps | `make eco2-measure` | closed |
| hold-cell area | 7 % | 1.87 % (305.8 um2, no cell added) | `make eco2-measure` | closed |
| SLVT share of cells | 28 % | 0.71 % (823 of 115,188 cells) | `make eco2-measure` | closed |
| static IR drop, each rail | 2 % | VDD 1.22 % (8.56 mV), VSS 1.17 % (8.20 mV), 250.7 mW at TT | sign-off ir | closed (estimate) |
| die, signal layers | 102,200 um2, M1 to M7 | 102,104 um2, M1 to M7 | sign-off | closed |
| replay window | 256 to 512 flits, planned 512 (about 80 m) | 256 flits, 484 ns at the line rate, about 31 m; set by the first synthesis (runs S1, S2) | specification, section 11 | within the accepted range, short of the plan |
| BLOCK_ID | 0x5245_0002, distinct from 1.0 to 1.2 | 0x5245_0002 in every run; every run fails on 1.2's RTL (E17) | bench | closed |
| bench: line busy, native accepted | 100 % | 100.00 %, 100.00 % | bench workload | closed |
| resets of two domains in mid-traffic | interface, section 8 | core with line transmit, native receive with core: pass, 8 pairs each | second bench | closed |
| NAK to line crossing, replay read | 9 and 1 core cycles | 9 and 1 | `make eco2-latency-checks` | closed |
| cells of the changed RTL's synthesis | about 80,000 | 85,777 (1.2: 85,792 in the same build, 1.0: 85,316) | synthesis | closed |
| equivalence | proved | final netlist, synthesis and reference each proved equal to 1.3's RTL; sign-off equiv against the reference and rtl pass | `make eco2-equivalence`, sign-off | closed |
| nothing outside the change | 1.2's netlist | 60 pins changed: 30 inputs and 14 outputs of used spares, 16 moved pins, 0 others | `make eco2-compare-netlists` | closed |
| scan, four-state | pass | 32 chains flushed, 114 spare flops on none; four-state pass | `make eco2-dft-checks` | closed |
| gate-level runs, coverage, mutants | as release 1.0 | 24 of 24; lines 99.6 %, branches 99.0 %; 28 of 30, 17 of 20 control | sign-off | closed |
| hand-off views read back | every port | 2,244 port bits in LEF, Liberty SS/TT/FF and pin order | `make eco2-check-views` | closed |

The frozen check compared the final layout with release 1.2's signed-off
final database (DEF 270217d1...), which the mapping stage requires:

| frozen item or figure | E18 |
|---|---|
| base layers (cells, places, fill), pins, pin order, outline, clock tree | unchanged |
| layers V7, M8, V8, M9, V9, Pad | unchanged |
| cells added, removed, resized, moved | 0, 0, 0, 0 |
| nets rerouted | 31 (14 new nets of the change, 8 tie nets, 9 logic nets) |
| masks of the change | M1 to M7, V1 to V6 (M6, M7, V5, V6 lose shapes only) |

The spares after the change (`make eco2-spares`), by cell type and by
unit region:

| cell | used | left | | unit region | used | left |
|---|---|---|---|---|---|---|
| AO22x1 | 8 | 106 | | ring node and registers | 14 | 246 |
| INVx1 | 4 | 224 | | window_control | 0 | 416 |
| BUFx2 | 2 | 112 | | replay buffer control | 0 | 78 |
| NAND2x1, NOR2x1 | 0 | 228 each | | native receive | 0 | 403 |
| AOI21x1, OAI21x1, XOR2x1, SDFHx1 | 0 | 114 each | | framer, gearbox, line transmit | 0 | 104, 143, 78 |
| TIELOx1 | 0 | 114 | | all | 14 | 1,468 |

The hand-off views of release 1.3 are built in
`build/replay_egress_eco2/views/` with their manifest. The LEF is not
byte-equal to release 1.2's: it holds the same lines, but the supply
pins come first, because the wires stage reads the database back from
DEF, which orders the block's terminals anew (checked by sorting both
files in run E18). The netlist, GDS, Liberty and SPEF differ, since they
carry the rewired nets. The pin order and the three SDC files are
byte-equal to release 1.2's, since pins and constraints are frozen. The
manifest names `89f0654` with local changes, which are the figures that
`--record` wrote into `runs/signoff.csv`.

## Closed and open

Closed: the four releases' sign-off; release 1.3's BLOCK_ID check, which
fails on release 1.2's RTL in every run (run E17) and passes on 1.3's;
the two runs of resets of two domains in mid-traffic; the timer rule that
the bench's sweep rests on, now in the interface (section 4.3); the
spare rule of the scan chain check with a failing case of its own; and
the netlist comparison of releases 1.2 and 1.3 with its failing cases.
Nothing of release 1.3 stands in `tb/pending`; its only row is the
derivative's flow item. The weak points below fail no check and are
listed so that integration knows them:

- release 1.3 was signed off with `--record` and not with the release
  bars, which compare against the recorded rows and need a second run of
  about 100 minutes;
- the change uses M1 to M7 and V1 to V6: the router redrew two parts of
  touched nets on M6 and M7 (a stub that led only to the lost pins and a
  jog near a register), so a flow that kept a touched net's wires on
  every layer outside the change would need five masks fewer;
- the two runs of overlapping resets stand as a second bench, since a
  design file takes twelve runs, and the sign-off command counts such a
  bench in coverage and mutants but not at a release;
- the bench allows 40 core and 40 line cycles for the first restart flit
  after a line reset released well after a core reset, which the
  interface does not fix;
- access_addr is read at the answer stage, which holds because a request
  reaches the core at most once a clk_ring cycle; a faster ring master
  would break it;
- sign-off's equiv compares release 1.3's final netlist with release
  1.0's synthesized netlist carrying releases 1.2's and 1.3's netlist
  changes, not with a resynthesis of 1.3's RTL, for the XOR trees of runs
  E10 and E11; the project's proof shows the resynthesis (85,777 cells),
  the reference and the final netlist each equal to 1.3's RTL;
- five mutants survive, as in releases 1.0 to 1.2, and no port shows any
  of them (run R7); release 1.2's per-flit bench check is loose on a busy
  line;
- the drc check runs on the windows that the command draws (213 of
  1,064), and every figure that rests on the typical-only SRAM views is
  an estimate.

## Using it

The project needs the sign-off command `signoff` (version 1.6), the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, KLayout and
the tools named in [tools/README.rst](tools/README.rst), which also says
which tool runs each step.

| command | what it does |
|---|---|
| `make` | RTL to routed database, GDS and hand-off views (GDS, LEF, Liberty per corner, SDC per mode, pin order, netlist, SPEF per corner, and a manifest of their checksums and commit) in `build/replay_egress/views/` |
| `make check-views`, `make check-views-cases` | the LEF, the Liberty models and the pin table read back against the netlist's ports, and the same check on two broken copies |
| `make test` | what CI runs (34 minutes in CI at `6013656`): sign-off of the RTL, bench, mutants and coverage, the latency checks, then side by side the flows of release 1.0 and of the derivative through detailed routing and the ECO stage, each with its floorplan, scan and route checks, early sign-off on the placed design, and equivalence proof, and beside them the bench and synthesis of release 1.2 and the bench, synthesis and synthesis proof of release 1.3; then on release 1.0's database release 1.2's netlist change and placement, its equivalence proof and the spare report |
| `make compact-TARGET` | any target above for the compact derivative |
| `make eco1-TARGET` | any target above for release 1.2, in `build/replay_egress_eco1/`; its stages start from release 1.0's final database |
| `make eco1-signoff` | release 1.0's flow, then release 1.2's sources, synthesis, ECO stages, sign-off, own checks and views, and the spare report with its cases |
| `make eco1-spares`, `make eco1-spares-cases` | the spare cells by type and unit region with their rules, and the same report on three broken copies |
| `make eco2-TARGET` | any target above for release 1.3, in `build/replay_egress_eco2/`; its stages start from release 1.2's final database and stop unless it is the signed-off one |
| `make eco2-signoff` | releases 1.0 and 1.2, then release 1.3's sources, synthesis, reference, spare mapping, wires and timing, sign-off, own checks and views, the spare report with its map and cases, and the comparison with release 1.2's netlist and its cases |
| `make eco2-compare-netlists`, `make eco2-compare-netlists-cases` | release 1.2's and 1.3's final netlists equal but for the used spares and moved pins, and the same comparison on eight broken copies |
| `make signoff` | from a clean checkout, every stage to the GDS and the whole sign-off run (117 minutes at four cores and threads, 93 of them in sign-off, in run R12; 154 minutes, 107 in sign-off, for `make compact-signoff` in run C31), then the project's own measurements and checks and the hand-off views; `SIGNOFF_FLAGS=--release` applies the release bars and `--record` renews `runs/signoff.csv` |
| `make model` | the two protocol models (not in CI) |
| `make measure`, `make dft-checks`, `make latency-checks`, `make equivalence` | the project's own measurements, scan and four-state checks, latency checks, and equivalence |

Open items stand in `tb/pending`, which lists only the derivative's: its
func setup slack at SS on the flow's own extraction. CI holds that row to
the worst slack that it gives, -40.51 ps, the flow's figure after the ECO
stage, and fails on any slack below it. A row of any other item of the
route check gives the number of problems that it allows, and CI fails above
it. The documents are in `doc/`: the
specification, the interface, integration notes, the review table, the
verification plan, the protocol models and the release notes.
`runs/` records every run that decided something.
