.. ----------------------------------------------------------------------
.. r12_release.rst
.. Run R12, the release run of replay_egress 1.0
.. ----------------------------------------------------------------------

=========================================
R12: release run
=========================================

R12 is the run that release 1.0 rests on. A clean clone of commit a6157b2
(RTL frozen at 83c35b0) was built from an empty build folder with
``make signoff SIGNOFF_FLAGS=--release`` at four threads and four sign-off
cores. The target rebuilt every stage to the GDS, ran the whole sign-off
command with the release bars, and then ran the project's own
measurements, scan and four-state checks, latency checks, equivalence
proof and hand-off views with their read-back check on the same
databases. It took 117 minutes (93 of them in the sign-off command) and
exited 0.

1. Verdict
==========

The last lines of the sign-off command follow.

.. code-block:: text

   PASS  sdc          33 of 33 items passed, 5592 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS replay_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars the record check compared the run's main figures
with runs/signoff.csv, written by run R11, and all 17 lay within 2 %. The
flow repeats exactly at four threads, so every stage gave the database of
R11: the same 113,631 cells, the same slack after the ECO stage (setup
+2.31 ps, hold +6.35 ps in the flow's extraction) and the same Liberty
models, LEF, pin order and mode constraints, byte for byte. The GDS and
the SPEF differ from R11's only in the date that they carry.

2. Figures
==========

The figures of the sign-off command are in the following table.

=============================  ====================  ====================  =====================
figure                         R11                   R12                   limit or goal
=============================  ====================  ====================  =====================
setup slack, every mode, SS    +3.64 ps              +3.64 ps              0
hold slack, every mode         +3.34 ps (FF)         +3.34 ps (FF)         0
static drop, VDD and VSS       1.23 %, 1.17 %        1.23 %, 1.17 %        2 %
clock skew (sign-off)          45.0 ps               45.0 ps               60 ps
power at TT                    251.3 mW              251.3 mW              none
die area                       102,104 um2           102,104 um2           102,200 um2
synthesized cells              85,316                85,316                about 80,000
gate-level runs                24 of 24              24 of 24              every run
mutants, all and control       28 of 30, 17 of 20    28 of 30, 17 of 20    26 and 14
coverage, lines and branches   99.61 %, 99.02 %      99.61 %, 99.02 %      90 %
DRC markers judged             0                     0                     0
=============================  ====================  ====================  =====================

The project's own scripts gave the figures in the following table, all
within their limits.

=====================================  ==========================================  ============
figure                                 R12                                         limit
=====================================  ==========================================  ============
hold cells, share of std-cell area     1.88 % (304.8 of 16,176.5 um2, 4,202 cells) 7 %
hold cells by cause                    macro pins 143.1, shift 54.9,               none
                                       cross-domain capture 0.8, functional
                                       106.0 um2
hold cells by mode                     func 235.9, shift 68.1, capture 0.9 um2     none
SLVT share of cells                    0.69 % (789 of 113,631)                     28 %
skew, core, nrx, ltx, ring             36.2, 18.4, 15.3, 2.9 ps                    60 ps
insertion delay, core, nrx, ltx, ring  331.8, 233.8, 203.8, 168.4 ps               380 ps
utilization, floorplan and routed      65.72 %, 68.34 %                            65 to 67 %
core aspect ratio                      1.36 (272.27 x 369.90 um)                   1.5
static drop, VDD and VSS               8.58 mV, 8.22 mV                            2 %
scan chains flushed                    32 of 32 in 685 shift cycles                every chain
NAK to line crossing, replay read      9 and 1 core cycles                         9 and 1
=====================================  ==========================================  ============

The four-state runs on the RTL and the final netlist found no unknown
control output after reset, and the equivalence proof found the
synthesized and the final netlists equal to the RTL. Each bad input of
the scan, four-state and latency checks failed, as it must. The hold
cells by cause and mode read as follows.

.. code-block:: text

   um2                  macro             shift           capture              func             total
   func         129.9 ( 1976)       0.0 (    0)       0.0 (    0)     106.0 ( 1198)     235.9 ( 3174)
   shift         13.1 (  219)      54.9 (  797)       0.0 (    0)       0.0 (    0)      68.1 ( 1016)
   capture        0.1 (    1)       0.0 (    0)       0.8 (   11)       0.0 (    0)       0.9 (   12)
   total        143.1 ( 2196)      54.9 (  797)       0.8 (   11)     106.0 ( 1198)     304.8 ( 4202)

3. Hand-off views
=================

The views were written into ``build/replay_egress/views/`` from the
routed database of this run, and the read-back check passed on the LEF,
the three Liberty models and the pin order (2,244 port bits each, with
VDD and VSS), and failed on both broken copies. The SPEF is sign-off's
own extraction, taken from a run of its parasitics check alone (804 s),
and each Liberty model was written in a session with its corner alone
loaded. In the FF model the clock-to-output arc of ltx_valid starts at
172 ps, against 289 ps in the SS model, so the fast model carries fast
delays. The manifest of the run begins as follows.

.. code-block:: text

   commit a6157b27082126f8dda48ab179c0d788a5ada841
   a0e0eae13de5c21369ade204d939bebf  replay_egress.v
   d01e0f63ee44cf25d312d3af47f9fc32  replay_egress.lef
   9d9f85a88e13f967280c46a98d262361  replay_egress.pins
   b0e18d0930d02b848137f4a0fcf08743  replay_egress_SS.lib
   6cf9c3c4ae8d09629ab4c3e6b3c5938a  replay_egress_TT.lib
   720d1a4219754ab6ee4f51f944c78cb3  replay_egress_FF.lib

The GDS is copied into the views folder from the next commit on, so the
manifest of this run still gave its checksum from the build folder.
``make views`` at commit b2b2956 on the same build folder then copied it
(checksum a4d9d101ec3553549e87622c761fd30f) and wrote the manifest again,
with every other view unchanged.

4. Not run
==========

The drc check ran on the 213 windows that the command drew, of 1,064.
The SRAM views are typical only, so the slack at macro pins, the power
and the drop are estimates. Sign-off's own equivalence check rests 880
of 54,072 compare points on random cycles, and the project's proof
covers them. Five mutants survive, for the reasons that run R7 gives.
Resets of two domains in mid-traffic were not simulated.
