.. ----------------------------------------------------------------------
.. r11_closure.rst
.. Run R11, the recorded whole sign-off run
.. ----------------------------------------------------------------------

=========================================
R11: recorded whole sign-off run
=========================================

R11 rebuilt the block from an empty build folder at commit b95f16e (RTL
frozen at 83c35b0) at four threads and ran the whole sign-off command on
it with ``--record``, at four cores. It took 91 minutes and ended in
SIGNOFF PASS. The database is the one of R6: every stage repeats at a
fixed thread count, and only the GDS merge (run R10) and the testbench
(run R7) changed since.

1. Verdict
==========

The last lines of the run follow.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4936 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeregfile_64x64
           note: the deck ran on 213 of the die's 1064 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5048 s
   PASS  sdc          33 of 33 items passed, 5463 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS replay_egress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the run are in the following table.

=============================  ====================  =======================
figure                         R11                   limit or goal
=============================  ====================  =======================
setup slack, every mode, SS    +3.64 ps              0
hold slack, every mode         +3.34 ps (FF)         0
static drop, worst rail        1.23 % (8.59 mV)      2 %
clock skew (sign-off)          45.0 ps               60 ps
power at TT                    251.3 mW              none
die area                       102,104 um2           102,200 um2
gate-level runs                24 of 24              every run
mutants, all and control       28 of 30, 17 of 20    26 and 14
coverage, lines and branches   99.61 %, 99.02 %      90 %
DRC markers judged             0                     0
=============================  ====================  =======================

The project's own scripts ran after it on the same databases
(``make measure dft-checks latency-checks equivalence``), as the README
lists.

2. Worst paths
==============

The worst setup path runs from ``u_window_control.nak_bitmap[26]`` at
the spine to ``u_replay_buffer.fetch_pos[0]`` (+3.64 ps at SS in func).
It is the scheduler's choice over the NAK bitmap, the longest logic of
the block. The worst hold path is
``u_line_gearbox.g_partial[5].block_q[115]`` to
``g_partial[0].block_q[118]``, a scan link between two registers 2 um
apart in the line gearbox (+3.34 ps at FF, the same in every mode). Run
R9 gives the difference between the flow's extraction and sign-off's
that sets the ECO stage's margins of 2 ps for setup and 6 ps for hold.

3. Not run
==========

The drc check ran on the 213 windows that the command drew, of 1,064. The
SRAM views are typical only, so the slack at macro pins, the power and
the drop are estimates. The equivalence check of the sign-off command
rests 880 of 54,072 compare points (the framer's parity state) on 20,000
random cycles, and the project's own equivalence proof covers them.
