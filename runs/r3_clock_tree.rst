.. ----------------------------------------------------------------------
.. r3_clock_tree.rst
.. SLVT clock trees and mode constraints, run R3
.. ----------------------------------------------------------------------

==================================================
R3: SLVT clock trees and mode constraints
==================================================

R3 took the RTL of commit a42ea7e through the flow of commit 795f55f, at
four threads, to a routed database after the ECO stage, and commit
2fbd65d merged its GDS. Slack is at SS in func mode on the flow's own
extraction unless a table says otherwise.

1. Cause
========

In R2 the core tree reached its sinks at 413.4 to 465.0 ps on the routed
wires, against a limit of 380 ps. The path to the latest register
(``u_replay_buffer.write_data[269]``) splits as the table below shows.

====================================  ==========  ==========================
segment                               late (ps)   content
====================================  ==========  ==========================
``clk_core`` to the mux input         89.6        two root buffers, 20 ps of
                                                  wire
clock mux                             33.7        AO22x2, LVT
mux to the register                   341.5       8 LVT buffer levels, 3 of
                                                  them fanout-1 padding
====================================  ==========  ==========================

Of the 7,691 core sinks, 6,701 had one to three padding buffers above
them, of 23 to 36 ps each. The latest register sat behind three of them
(83 ps), so the padding added to the insertion delay and did not only
even out the early branches. Its branch runs into the slice channels
and ends on a leaf net of 56 fF at a slew of 73 ps.

2. Fix
======

The clock buffers, the four clock muxes and the seven clock gates are
SLVT cells. The SLVT views are read by every layout stage and barred in
synthesis and repair, so no other cell takes the flavour. The tree takes
BUFx12 to BUFx24 and leaf clusters of at most 40 um. The tree stage gave
the core figures below, macro clock pins included, on estimated wires.

===============================  ==============  ==========  ==========
tree                             placement       last (ps)   skew (ps)
===============================  ==============  ==========  ==========
LVT BUFx12, 60 um (R2)           R2              483.4       55.2
SLVT BUFx12, 60 um               R2              364.5       47.1
SLVT BUFx12, 60 um               R3              410.7       54.9
SLVT BUFx12, 40 um               R3              331.6       41.8
SLVT BUFx12, 30 um               R3              356.3       48.2
SLVT BUFx12 to x24, 60 um        R3              360.1       36.1
SLVT BUFx12 to x24, 40 um        R3              342.9       32.9
===============================  ==============  ==========  ==========

The last row was kept for its skew, which routing has raised by up to
28 ps before. The port-to-mux trunk was left on the clock layers (M4 to
M7) with the tree's default rule, and no layer or rule change was tried.

Rows beside an SLVT cell take only SLVT fill, so the fill and the GDS
merge now include the SLVT cells.

3. Constraints
==============

The func mode holds ``scan_en`` at 0, which the shift mode holds at 1
and the capture mode times as an input. The reserved inputs
``sib_ack_data[17:13]`` reach no logic and are held at 0 in func, the
one mode in which the timer counted them as open ends. The shift mode
holds the four resets released. The layout stages free ``scan_en``
again after reading func, so that repair still buffers its net.

An early sign-off run on the placed database of R3 passed lock,
placement, exceptions, constrained (26 of 26) and sdc (33 of 33). The
route check (``make check-route``) found no unconstrained endpoint in
any mode on the final database, where R2 had 14,382 in func.

The earlier stages repair setup in func alone. On the RTL of R3 the
capture mode missed by 169.8 ps at SS from ``rst_ring_n`` through the
reset bypass to ``ring_out_data[4]``, over a chain of 20 small buffers.
The ECO stage now repairs setup of the test modes, which resized that
chain to +11.6 ps without new cells.

4. Results
==========

The table below compares the two runs at the end of the ECO stage.
Clock figures are late at SS over every sink, macro clock pins
included, measured by ``make measure-clocks`` on the extracted wires.

===============================  ============  ============
figure                           R2            R3
===============================  ============  ============
setup, func SS (ps)              -36.7         +0.01
setup, shift SS (ps)             -25.5         +2,162.2
setup, capture SS (ps)           +824.5        +11.6
hold, worst (ps)                 +3.4          +3.1
core tree (ps)                   413.4-465.0   300.2-332.6
core skew (ps)                   51.6          32.3
standard cells                   114,816       114,073
standard-cell area (um2)         16,221        16,079
hold-cell area (um2)             388.6         301.5
SLVT cells                       0             767 (0.67 %)
router violations                0             0
===============================  ============  ============

Slack of R3 in each mode and corner is given below, in ps.

========  ==========  ==========  ==========  ==========  ==========  ==========
mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      0.01        119.32      176.37      27.78       16.81       3.11
shift     2,162.16    2,377.30    2,494.05    10.19       4.86        3.11
capture   11.60       562.80      862.92      10.19       4.86        3.11
========  ==========  ==========  ==========  ==========  ==========  ==========

The clock trees of R3 are given below.

======  =======  ===========  ===========  ==========
domain  sinks    first (ps)   last (ps)    skew (ps)
======  =======  ===========  ===========  ==========
core    7,692    300.2        332.6        32.3
nrx     5,810    211.2        235.8        24.6
ltx     1,087    189.6        206.2        16.5
ring    154      199.8        201.3        1.6
======  =======  ===========  ===========  ==========

The hold cells split by mode and cause as the next table shows, in um2
(1.88 % of the standard-cell area, 4,053 cells).

========  =======  =======  ========  =======  =======
mode      macro    shift    capture   func     total
========  =======  =======  ========  =======  =======
func      108.5    0        0         95.0     203.5
shift     6.3      91.3     0         0        97.6
capture   0        0        0.5       0        0.5
========  =======  =======  ========  =======  =======

Global routing left 603 edges above their adjusted capacity, all with
free tracks, and the router left no violation. The ECO stage added
8 hold cells in shift and routed 31 nets again. ``doc/layout.png`` now
shows the GDS of R3, drawn by ``flow/picture.py``.

The worst func paths at SS end at ``u_replay_buffer.head_step[2]``
(0.0 ps, from ``u_window_control.nak_bitmap[40]``) and at
``u_window_control.newly_set_parts[3]`` (+2.2 ps, from
``message_nak_base[2]``).

5. Static drop
==============

The power and ir checks of sign-off ran on the routed databases of R2
and R3, from a copy of the configuration with the bump feed points of
``make bumps`` as ``[power]`` sources (``make signoff-ir`` writes that
copy and runs them). The sources were read (144 points on VDD, 168 on
VSS). Power was 534.6 mW at TT in R3, 434.7 mW of it in the macros. The
table below gives the drop.

======  ===========  ===========  ===========  ==========
rail    R2 (%)       R3 (%)       R3 (mV)      limit (%)
======  ===========  ===========  ===========  ==========
VDD     5.43         5.39         37.8         2.0
VSS     5.43         5.44         38.1         2.0
======  ===========  ===========  ===========  ==========

The drop is spread over the core. In R3 the mean over the cell pins is
14.3 mV on VDD and 12.5 mV on VSS, 41 % of the VDD pins drop more than
2 %, and the worst points lie at SRAM macros, so the grid and the macro
power both need study.

6. Open and unchecked
=====================

- Func setup at SS is met by 0.01 ps on the flow's extraction. Sign-off
  read R1 3 ps better, but may read this run worse.
- Static drop is 5.39 % on VDD and 5.44 % on VSS against 2 %.
- No whole sign-off run was made on R3: slack, clocks, electrical,
  routing, DRC, LVS, equivalence and the gate-level runs were not run.
- The port-to-mux trunk of the core tree was not changed.
