.. ----------------------------------------------------------------------
.. r1_first_route.rst
.. First run through routing, ECO, GDS and views
.. ----------------------------------------------------------------------

===============================================
R1: first run through routing, ECO and the GDS
===============================================

The RTL of commit e9b2482 was taken from synthesis to a routed, filled
database with the flow of commit cef4cd1, at four threads. The same
database gave the GDS and the hand-off views. All slack figures below are
at SS in func mode unless a column says otherwise. Run R2 repeated it on
later RTL with the fixes of section 3, and section 5 gives its figures.

1. Stages
=========

The table below gives each stage's figures as its own reports state them.
Placement and the tree stage time on estimated wires, the route stage on
global routes before detailed routing, and the ECO stage on extracted
wires.

============  ==========  ==========  ==============================================
stage         WNS (ps)    TNS (ps)    other figures
============  ==========  ==========  ==============================================
place         -11.9       -25.9       utilization 68 %
cts           -32.1       -915.2      772 clock cells (80 of them macro clock buffers)
cts_hold      -32.5       n/a         4,957 hold cells, 357.6 um2; hold met in all scenes
route (GR)    -24.9       -318.4      no overflow; -51.0 ps before repair
route (DR)    -12.4       -40.7       0 router violations after 22 s
eco           -11.5       n/a         66 hold cells added, 170 nets routed again
============  ==========  ==========  ==============================================

2. Final figures
================

The table below gives the figures of ``final.odb``. Hold is the worst
over the three corners of each mode, on extracted wires.

==========================  ====================  ==========================
figure                      value                 target
==========================  ====================  ==========================
setup, func SS              -11.5 ps              0
setup, shift SS             -2.3 ps               0
hold, all modes             0.6 ps (FF)           0
standard cells              114,622               about 80,000 synthesized
standard-cell area          16,126 um2
hold-cell area              351.8 um2 (2.18 %)    7 %
SLVT share                  0 %                   28 %
router violations           0                     0
==========================  ====================  ==========================

The hold cells split by mode and cause as the next table shows, in um2.

========  =======  =======  ========  =======  =======
mode      macro    shift    capture   func     total
========  =======  =======  ========  =======  =======
func      124.0    0        0         123.9    247.9
shift     8.3      94.8     0         0        103.1
capture   0        0        0.8       0        0.8
========  =======  =======  ========  =======  =======

The clock trees, late at SS over every sink including the macro clock
pins, were measured on the extracted wires as the next table shows.

======  =======  ===============  ===============  ==========
domain  sinks    first (ps)       last (ps)        skew (ps)
======  =======  ===============  ===============  ==========
core    7,689    362.3            424.5            62.2
nrx     5,810    280.4            308.1            27.8
ltx     1,087    221.7            250.8            29.1
ring    154      154.4            155.7            1.3
======  =======  ===============  ===============  ==========

3. Causes and fixes
===================

The first hold pass in shift mode drew 17,831 cells. The shift scenes were
defined after their constraints were read, so the port budgets found no
register arrivals and every input counted from time zero. The scenes are
now made before the constraints. The same fault in the ECO stage read shift
hold 189 ps short.

The first ECO drew 916, then 1,754, hold cells for five to 27 ends that
missed by up to 11.7 ps. A hold margin of 2 ps padded every macro input
that met by less. The ECO now repairs only the ends that miss, and drew 66
cells.

The core tree misses both limits on the routed wires. Its registers in the
slice channels (``u_replay_buffer.write_data``) arrive last, 62 ps after the
earliest, while the tree stage estimated 34 ps. Port to root takes 132 ps,
because the mux sits in the middle of the die, 186 um from ``clk_core``.
``repair_clock_tree`` on the routed database changed nothing.

A partial sign-off run on R1 (placement, grid, macros, electrical and
slack) passed the first three. It found 33 ports whose logic had no port
buffer, as placement and the route stage's setup repair had taken them
out, and a slew of 355 ps against 320 ps at the clock muxes' test_mode
inputs, which repair leaves alone under case analysis. Its slack read
-8.6 ps in func mode at SS and -1.4 ps of hold in shift and capture at
FF, on ``sib_ack_data[6]``, where this flow read -11.5 ps and +0.6 ps.
The tree stage now puts back the missing port buffers and sizes up the
test_mode drivers, the setup repairs keep buffers, and the ECO repairs
hold misses to a 3 ps margin. The routing, clocks and constrained checks
of that run were stopped when R2 rewrote the DEF.

4. Open and unchecked
=====================

- Setup in func mode misses by 11.5 ps on paths into
  ``u_replay_buffer.head_step`` and in shift mode by 2.3 ps on
  ``rst_core_n`` to ``sib_ack_ready``, a port-to-port path with 40 % of
  the tclk period on each side.
- The func mode leaves 14,380 endpoints unconstrained: the SE pins of the
  scan registers and the unread inputs ``sib_ack_data[17:13]``.
- Static IR drop was not run. The feed points of ``make bumps`` are for
  the sign-off configuration.
- DRC and LVS of the GDS were not run.

5. Run R2
=========

R2 took the RTL of commit 6120745 through the flow of commit cc5df0b, with
ROUTE_WNS_LIMIT at -80 ps, because setup missed by 53.6 ps after global
routing and repair. ``doc/layout.png`` is R2's GDS, drawn by
``flow/picture.py`` with the M3 and M4 wires over the cell outlines. The
table below compares the two runs at their ends.

===========================  ===========  ===========
figure                       R1           R2
===========================  ===========  ===========
setup, func SS (ps)          -11.5        -36.7
setup, shift SS (ps)         -2.3         -25.5
hold, worst (ps)             +0.6         +3.4
hold cells (um2)             351.8        388.6
core tree, last (ps)         424.5        465.0
core tree, skew (ps)         62.2         51.6
global route                 no overflow  no overflow
router violations            0            0
===========================  ===========  ===========

A partial sign-off run on R2 passed electrical (19 of 19 items, so the
port buffers and the test_mode slew are mended) and 68 of 69 slack items.
Hold is met in every mode at every corner, by 0.5 ps in shift and capture
at FF. Setup in func mode at SS misses by 34.0 ps at 72 endpoints, the
worst from ``sib_ack_data[20]`` to ``u_window_control.message_nak_shifted``.

In R2 the core tree pads its early branches with fanout-1 buffers of
about 25 ps to meet its latest branch. That branch runs into the slice
channels, where one routed net of 56 fF drives 15 leaf buffers at a slew
of 73 ps. The tree reaches the seven clock gates of the line gearbox
163 ps before its last register.
