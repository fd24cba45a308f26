.. ----------------------------------------------------------------------
.. r5_freeze.rst
.. Run R5 at RTL freeze and its sign-off run
.. ----------------------------------------------------------------------

=========================================
R5: RTL freeze and the first sign-off run
=========================================

R5 took the RTL frozen at commit 83c35b0 through the flow of commit
030665a at four threads, in the default build folder, to a routed
database after the ECO stage and its GDS. The whole sign-off command
then ran on it once. Flow figures are on the flow's own extraction;
sign-off figures are its own.

1. RTL freeze
=============

The RTL is frozen at commit 83c35b0. The table below gives the figures
that fix the outline. The outline follows the specification's formula
(cell area with scan + 52,200 um2) / 0.66, with taps counted as sign-off
counts them.

===================================  =================================
figure                               value
===================================  =================================
synthesized cells (48 macros incl.)  85,364 (14,708 registers)
standard-cell area with scan         13,813.3 um2 at the floorplan
macro area                           52,178.6 um2
core                                 272.27 x 369.90 um (aspect 1.36)
utilization at the floorplan         66.00 %
scanned registers                    14,416 in 32 chains
===================================  =================================

The core is as tall as the macro field with its margins, so the aspect
is 1.36 rather than the 1.28 of the plan's example. Later RTL changes
need a reason from a report, a review or a failing test.

2. Flow figures
===============

The next table gives slack of R5 at the end of the ECO stage, in ps.

========  ==========  ==========  ==========  ==========  ==========  ==========
mode      setup SS    setup TT    setup FF    hold SS     hold TT     hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
func      -1.91       111.35      164.03      27.65       13.43       1.64
shift     2,246.72    2,432.73    2,534.01    18.18       12.03       1.64
capture   431.64      846.66      1,073.60    18.18       12.03       1.64
========  ==========  ==========  ==========  ==========  ==========  ==========

The project's measurements (``make measure`` on ``final.odb``) read as
follows.

==========================  ==================  ==========
figure                      value               limit
==========================  ==================  ==========
hold-cell area              1.88 % (303.5 um2)  7 %
SLVT share of cells         0.69 %              28 %
core skew / insertion       36.2 / 331.8 ps     60 / 380 ps
nrx skew / insertion        18.4 / 233.8 ps     60 / 380 ps
ltx skew / insertion        15.3 / 203.8 ps     60 / 380 ps
ring skew / insertion       2.9 / 168.4 ps      60 / 380 ps
utilization (floorplan)     65.72 %             66 %
==========================  ==================  ==========

3. Sign-off
===========

The whole sign-off command ran once on R5 (``signoff run`` at four
cores, 90 minutes). Its checks ended as the next table shows. Structure
and crossings failed because the configuration did not yet list the
reserved port bits and the crossings; both were added after the run and
passed in a later ``--only crossings,structure`` run on the same
database.

==============================================  =======  ================================================
checks                                          verdict  figure or cause
==============================================  =======  ================================================
lock, size, design, equiv, rtl, placement,      pass     static drop 1.22 % on the worst rail, power
grid, lvs, parasitics, electrical, corners,               249.6 mW at TT, clock skew 45.0 ps
macros, power, ir, routing, clocks, sdc,
constrained, exceptions, goals
slack                                           fail     setup func SS -0.08 ps at one endpoint, hold FF
                                                         -1.1 ps at one SRAM write-data pin in each mode
drc                                             fail     194 markers of M4.S.2 (M4 spacing 40 nm)
gatesim                                         fail     every run fails at 40.8 ns on the synthesized
                                                         netlist from random starts and from all ones
structure                                       fail     reserved port bits not yet listed
crossings                                       fail     crossings not yet listed
bench, coverage, mutants                        fail     one run's expectation of the restart interval,
                                                         since corrected in the bench
record                                          error    runs/signoff.csv holds no row yet
==============================================  =======  ================================================

A later ``--only bench,coverage,mutants`` run on the corrected bench
passed bench and coverage and caught 22 of 30 mutants (26 needed) and 16
of 20 control mutants.

The hold cells of R5 split by mode and cause as follows, in um2.

========  =======  =======  ========  =======  =======
mode      macro    shift    capture   func     total
========  =======  =======  ========  =======  =======
func      128.8    0        0         105.8    234.6
shift     13.1     54.8     0         0        68.0
capture   0.1      0        0.8       0        0.9
total     142.0    54.8     0.8       105.8    303.5
========  =======  =======  ========  =======  =======

4. Not run or open
==================

- The slack misses are below 2 ps and are left for an ECO round on the
  sign-off parasitics, which the ECO stage does not read yet.
- The M4.S.2 markers lie at M4 pin access; R3 and R4 show them too, so
  they predate the grid change of R4. Their cause was not analysed.
- The gate-level failure from random starts comes from the bench: it
  takes the beat sampled at the first clk_ltx edge, before the line reset
  has acted, as the start of a flit. A trace of a random-start run showed
  the crossing handshake, the pointers, the three idle beats and the line
  output all correct from the reset on. The bench is not corrected yet.
- The hand-off views (LEF, Liberty, SPEF) were not rebuilt for R5.
- The drc deck ran on 213 of the 1,064 windows, as sign-off samples a
  die of this size.
