.. ----------------------------------------------------------------------
.. r4_power_grid.rst
.. Macro power and the power grid, run R4
.. ----------------------------------------------------------------------

==========================================
R4: macro power and the power grid
==========================================

R4 took the RTL of commit a42ea7e, the same as R3, through the flow of
commit e4f9432 at four threads to a routed database after the ECO
stage. The run's grid script differed from that commit in comments and
two unused lines only. The power and ir checks of sign-off then ran on
it with the bump feed points of ``make bumps`` and the SRAM views of
``make macro-views``. Slack is at SS in func mode on the flow's own
extraction.

1. Cause
========

R3 read a static drop of 5.39 % on VDD and 5.44 % on VSS against 2 %.
Two causes lay behind it.

The kit's fake SRAM views carry internal and leakage power (about
6.8 mW for each fakeregfile_64x64), and sign-off adds the
specification's power at full access (6 mW for each 256x256 and 1.5 mW
for each 64x64) on top of them. The macros drew 434.7 mW, of which
290.7 mW came from the kit's figures, and each crossing macro drew
8.3 mW in 234 um2.

With the macros at the specification's figures alone, R3's grid still
dropped by 3.24 % on VDD and 2.90 % on VSS. That figure, and every
estimate below, comes from analyze_power_grid on sign-off's copy of the
R3 database with sign-off's layer resistances, the instance powers of
the R3 power check and the bump feed points. On R3 as it was, the
estimate read 4.97 % on VDD where sign-off read 5.39 %. Setting
the resistance of one group of layers to almost zero shows where the
drop lies, as the table below gives for VDD.

================================  ==============  ==============
layers without resistance         worst (mV)      mean (mV)
================================  ==============  ==============
none                              22.7            5.8
M1 to M4 and their vias           9.6             5.3
M5 to M7 and their vias           15.2            1.5
M8, M9 and V8                     17.1            1.5
================================  ==============  ==============

The mean drop lay in M8 and M9, whose 1.6 um straps at 16 um gave each
rail 4 ohm a square and put one strap of each rail under a bump pad.
The worst drop lay in the rows. The worst point was the row at
y = 122.85 um between the East crossing macros, where four BUFx16f
macro clock buffers draw 0.12 mW. The macro halo removes the core M5
straps next to those macros, so that row segment reached the grid
through a single M2 to M5 via stack at x = 244.57 um.

2. Fix
======

The run's sign-off configuration names SRAM views without power
groups, which ``flow/macro_views.py`` writes into the build folder, so
each macro draws only the power that ``[power] macro_mw`` adds. The grid changed as the next table
shows. M6, M7, the macro grids and the vias are as in R3.

=======  ==========================================  ==========================
layer    R3                                          R4
=======  ==========================================  ==========================
M5       0.12 um, pitch 5.4 um                       0.12 um, pitch 2.7 um
M8       1.6 um, spacing 1.6 um, pitch 16 um         1.6 um, spacing 1.2 um,
                                                     pitch 5.6 um
M9       1.6 um at 16 um, 2.0 um at 6.4 um over      1.6 um, spacing 1.2 um,
         the crossing columns                        pitch 5.6 um everywhere
bumps    50 um pitch, 16 um pads                     unchanged
=======  ==========================================  ==========================

M8 and M9 carry no signals, so they are filled close to the kit's
limits. Straps of 1.8 um or more would need two cuts in every via. M5
doubles the via stacks from the rails.

The variants below were estimated on the R3 database with M8 and M9 at
1.6 um, spacing 1.0 um and pitch 5.2 um, and the macros at the
specification's figures.

=====================================  ==========  ==========
variant                                VDD (%)     VSS (%)
=====================================  ==========  ==========
M8 and M9 only, bumps at 50 um         2.60        not run
M8 and M9 only, bumps at 40 um         2.46        not run
M5 at 2.7 um as well, bumps at 40 um   0.98        1.20
as above, M7 at 5.4 um as well         0.91        not run
M5 at 2.7 um, bumps at 50 um           1.12        1.12
=====================================  ==========  ==========

The bump pitch stays at 50 um: a 40 um array gained 0.14 % on VDD and
lost 0.08 % on VSS, because the drop that is left lies in the rows and
the M5 to M7 mesh. M7 at 5.4 um would have taken signal tracks for
0.07 %, so it stays at 10.8 um. Sign-off read the chosen grid at
1.12 % on VDD, as the estimate of the last variant did.

3. Results
==========

The table below compares the two runs. R3's figures are from its
record.

===================================  ============  ============
figure                               R3            R4
===================================  ============  ============
drop, VDD (%)                        5.39          1.12
drop, VDD (mV)                       37.8          7.84
drop, VSS (%)                        5.44          1.06
drop, VSS (mV)                       38.1          7.42
power at TT (mW)                     534.6         247.3
macro power (mW)                     434.7         146.3
setup, func SS (ps)                  +0.01         +7.68
setup, capture SS (ps)               +11.6         +1.05
hold, worst (ps)                     +3.1          +3.2
standard cells                       114,073       114,039
standard-cell area (um2)             16,079        16,105
hold-cell area (um2)                 301.5         330.9
edges above adjusted capacity        603           723
router violations                    0             0
signal wire (um)                     1,757,849     1,781,420
===================================  ============  ============

Global routing left 723 edges above their adjusted capacity, all with
free tracks and nearly all horizontal. The extra M2 to M5 via stacks
have landing pads on M3 and M4, which is the likely cause. The router
left no violation, and signal wire grew by 1.3 %. Func setup at global
route was -70.1 ps before repair (R3: -40.9 ps) and +2.3 ps after it.

The feed points were 408 on VDD at 48 bumps and 315 on VSS at 35 bumps.
Sign-off gave the lines below. The mean drop over the VDD pins fell
from 14.3 mV to 1.6 mV, and no pin drops more than 1.2 %. The worst
points are still clock buffers in the rows between the East crossing
macros. Of the 146.3 mW of macro power, 144 mW is the specification's,
and the rest is the switching of the macros' output nets. Leakage fell
from 6.3 mW to 0.1 mW, as the kit's views gave each macro 0.13 mW.

.. code-block:: text

   PASS  power        6 of 6 items passed, 622 s
   PASS  ir           2 of 2 items passed, 1175 s
   drop/VDD pass 1.1206 % (at most 2), 7.84 mV at cts_all_macro_clock_60 (240.624, 182.79)
   drop/VSS pass 1.0599 % (at most 2), 7.42 mV at cts_all_tree_54 (240.948, 166.86)
   figures: power_mw=247.29

4. Open and unchecked
=====================

- The sign-off configuration names the SRAM views only in the copy that
  this run used. The committed configuration still reads the kit's
  views, so ``make signoff-ir`` counts the macros twice until its
  ``[[macro]]`` entries name them.
- The macros and corners checks passed with those entries on the R3
  database.
- The drc check of sign-off failed on R4 with 182 markers of M4.S.2
  (M4 spacing of 40 nm) in its sample of 213 windows, all at the pin
  edges of the replay macros. The GDS of R3 gave 146 such markers in
  the same windows, so the class predates this grid and is open. The
  via classes that stock blocks share grew with the denser grid (from
  153,275 to 256,228 markers) and are not judged.
- Power and drop rest on the fake SRAM views and the specification's
  macro figures, and are estimates.
- No whole sign-off run was made on R4: slack, clocks, electrical,
  routing, LVS, equivalence and the gate-level runs were not run.
- The chip's own drop and the bumps' resistance are not modelled, and
  the 2 % is shared with the chip.
