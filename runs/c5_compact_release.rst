.. ----------------------------------------------------------------------
.. c5_compact_release.rst
.. Run C31, release run of the compact derivative
.. ----------------------------------------------------------------------

===============================================
C31: Release run of the compact derivative
===============================================

C31 is the clean-checkout ``make -k compact-signoff SIGNOFF_FLAGS=--record``
at commit 9355735, on a newly installed machine. The repository was cloned
into an empty folder with an empty build folder and an empty HOME, and
the run used four threads and four sign-off jobs. It took 9,222 s: about
10 minutes for synthesis and the derivative's flow through the ECO stage,
16 minutes for sign-off's extraction of the ECO layout, under a minute for
the last round, 107 minutes in the sign-off command and 21 minutes for the
project's own scripts. Release 1.0's ``make all`` (run R14) ran beside its
first 23 minutes, and a CI run beside the next 47.

1. Flow
=======

Every stage repeated runs C26, C29 and C30. Global route ended 205.8 ps
short, the ECO stage routed 23,209 nets again with no router violation,
and the last round read and mended what sign-off's extraction showed:

.. code-block:: text

   eco_signoff: setup -6.1 ps at SS, 5 pins over the slew limit before
   eco_signoff: 19 nets routed again
   eco_signoff: 0 router violations left
   eco_signoff: 2 nets over the slew limit before round 2
   eco_signoff: net58554 routed within 74.6 um
   eco_signoff: net51535 routed within 171.4 um
   eco_signoff: 0 nets over the slew limit before round 3

The flow's own extraction of the final layout reads -8.46 ps on native
receive's CRC paths at SS in func, the item that tb/pending lists, and
meets every other mode and corner (hold +7.11 ps at FF).

2. Sign-off
===========

The sign-off command ended in

.. code-block:: text

   SIGNOFF PASS replay_egress_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with these lines among its results:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   setup/func/SS      0.005646 ns, u_native_receive.check_data[192] to u_crc64_check.share_q[40]
   hold/func/FF       0.002907 ns, u_line_gearbox.wr_data[646] to g_partial[1].block_q[6]/SI
   PASS  clocks       24 of 24 items passed
   port_skew/func/SS/clk_core  0.018167 ns (at most 0.033895)
   PASS  electrical   19 of 19 items passed
   slew/func/SS       0 pins over; worst hold_func_macro_1440/A 0.3007 ns (at most 0.32)
   PASS  ir           drop/VDD 1.2127 %, drop/VSS 1.7284 % (at most 2)
   PASS  drc          0 violations; the deck ran on 185 of the die's 925 windows
   PASS  goals        die_area_um2 89195 (at most 90000)
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The record was written, not compared, because ``--record`` renews it. The
run was not made with ``--release``, since tb/pending still lists the
flow's own setup reading above.

3. Own scripts
==============

``make measure dft-checks latency-checks equivalence views check-views
check-views-cases`` then ran on the same databases, and every check
passed, with each broken case failing as it must:

.. code-block:: text

   clk_core_skew                     45.36 ps   limit    60.00 ps   PASS
   clk_core_insertion_delay         367.13 ps   limit   380.00 ps   PASS
   hold_cell_area_share               2.56 %    limit     7.00 %    PASS (6242 cells, 434.5 of 16979.5 um2)
   slvt_cell_share                    9.91 %    limit    28.00 %    PASS (12318 of 124326 cells)
   floorplan_utilization             75.31 %    limit    74.50 to 76.50 %    PASS
   core_aspect_ratio                  1.47      limit     1.50      PASS (244.19 x 359.91 um)
   scan-shift: pass, 32 chains flushed in 685 shift cycles
   four-state: pass, checked from 100 ns to 2780 ns
   latency: pass
   equivalence: pass .../replay_egress_compact/equivalence/layout.v
   check_views: pass

4. Before and after
===================

The next table compares C31 with the last whole run, C25.

==============================  ======================  ======================
figure                          C25 (200ea4c)           C31 (9355735)
==============================  ======================  ======================
verdict                         FAIL (slack, clocks,    PASS
                                electrical)
setup, func, SS                 -19.0 ps                +5.6 ps
hold, FF                        +1.7 ps                 +2.9 ps
port skew, clk_core             36.7 ps                 18.2 ps (limit 33.9)
slew misses at SS               8 pins                  none
core tree                       390.7 ps, 71.8 ps skew  367.1 ps, 45.4 ps skew
hold cells                      2.56 %                  2.56 %
SLVT share                      0.78 %                  9.91 %
drop VDD, VSS                   1.22 %, 1.38 %          1.21 %, 1.73 %
power at TT                     263.3 mW                265.0 mW
std-cell area                   16,660 um2              16,980 um2
==============================  ======================  ======================

The VSS drop came out 0.35 points above C25's, with its worst point in
the South-East of the core (12.1 mV at 205.9, 61.0 um). Its cause was not
analysed. It stays within the 2% limit but leaves the chip only 0.27% on
VSS. The drop and every figure at the SRAM pins rest on the typical-only
SRAM views, so they are estimates.

5. CI
=====

CI (``.ci/run`` in a clean clone with an empty HOME) at 9355735 took
2,906 s alone on the machine, 17 minutes of which went to sign-off's
extraction of the derivative's ECO layout and the last round. Commit
3909158 stops CI's run of the derivative at the ECO stage, where the
flow's own extraction reads the listed CRC paths 40.51 ps short and meets
every other item. CI then passed in 1,737 s.
