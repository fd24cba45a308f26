.. ----------------------------------------------------------------------
.. c4_compact_signoff_round.rst
.. Runs C27 to C29, sign-off's extraction in the last round
.. ----------------------------------------------------------------------

=====================================================================
C27 to C29: Density, ECO margins and a round on sign-off's extraction
=====================================================================

The clean-checkout sign-off run C25 failed on three items, and the core
tree missed its limits in ``make measure``. Run C26 had shown that a
branch of its own for the ingress read clocks mends the core tree, but
global routing then left native receive's CRC paths 205.8 ps short and
the ECO stage 40.5 ps. These runs found out how sign-off reads C26 and
what closes the rest. Sign-off was run with ``--only
slack,clocks,electrical`` on each layout, from a copy of the derivative's
configuration that names the trial's DEF. Every run used four threads.

1. Sign-off on C26
==================

Sign-off read C26's final layout much better than the flow:

.. code-block:: text

   fail setup/func/SS: -0.005676 ns, u_native_receive.check_data[124]$_DFF_P_/QN
        to u_native_receive.u_crc64_check.share_q[4]$_DFF_P_/D; 1 of 35880 endpoints miss
   fail slew/func/SS: 5 pins over; worst eco_func_setup_2331/A 0.4683 ns (at most 0.32)

The clocks check passed, so the branch also mends the port skew of
clk_core, and hold passed in every mode and corner. The CRC paths read
35 ps better than in the flow's own extraction (-5.7 against -40.5 ps),
whose capacitance on the detoured wires of the North-West corner is
higher.

Two more differences were found by timing C25's layout in both ways.
The flow's ECO session holds three corners, so each port budget counts
from one reference register for all of them, and at SS that register's
clock came 19.2 ps earlier than sign-off's (324.8 against 344.0 ps). The
scan input path to ``count_high[2][3]`` therefore read +2.8 ps in the
flow and -19.0 ps in sign-off, and -16.4 ps in a session with SS alone.
The slew misses were long nets into several macros and ECO buffers whose
wires the router detoured.

2. Runs
=======

C27 placed the branch layout at a density of 0.55, since half of all
gcells over capacity lay in the West 100 um. Placed slack fell to -233.2
ps and global route to -351.4 ps after repair, past the guard, and the
core tree came out later (334.2 to 386.1 ps). Dropped.

C28 took C26's routed database through an ECO stage that repaired setup
to 25 ps and slew to 10% below the limit. It added 5,018 buffers and
routed 35,247 nets again. Sign-off then read -30.5 ps on the CRC paths
and 7 slew misses up to 455 ps on the new buffers. Dropped.

C29 kept C26's ECO stage and added a last round on sign-off's own SS
extraction of that stage's layout, in a session with SS alone
(flow/eco_signoff.tcl). The round read exactly what sign-off had read
(-6.1 ps, 5 slew pins), repaired slew, then setup to 3 ps, then slew
again, and routed 19 nets again. One scan link into the North strip,
already 157.7 um long for a span of 50 um, came back at 195.9 um behind
a new buffer, and sign-off read 414 ps of slew at
``share_q[35]/SI``. Repairs on the stage's own extraction only moved it.
Routing the net again first, within twice its span and 10 um, gave it
23.0 um and no slew miss. That is now the second round of the stage.

The next table gives sign-off's reading of each layout, in ps.

=====  ======================================  ==============  ======  ===================
run    layout                                  setup SS func   clocks  slew over 320 ps
=====  ======================================  ==============  ======  ===================
C25    C23 settings, clean checkout            -19.0           fail    8 pins, 340.9
C26    branch, ECO stage                       -5.7            pass    5 pins, 468.3
C28    C26 route, ECO to 25 ps and 10% slew    -30.5           pass    7 pins, 454.9
C29    C26 ECO, round on sign-off's SPEF       met             pass    none
=====  ======================================  ==============  ======  ===================

On C29's layout sign-off passed slack in every mode and corner, clocks
and electrical. It failed only on the three rows that tb/pending still
held for C25, since a pending row under which nothing fails is an error:

.. code-block:: text

   fail pending/slew/*/SS: nothing fails under the pending row
        replay_egress_compact:electrical:slew/*/SS: remove the row
   fail pending/setup/func/SS: nothing fails under the pending row
        replay_egress_compact:slack:setup/func/SS: remove the row

``make compact-measure`` on C29's layout (trial folder e5) passed every
figure that it takes from the database:

.. code-block:: text

   clk_core_skew              45.36 ps   limit    60.00 ps   PASS
   clk_core_insertion_delay  367.13 ps   limit   380.00 ps   PASS
   hold_cell_area_share        2.56 %    limit     7.00 %    PASS
   slvt_cell_share             9.91 %    limit    28.00 %    PASS
   floorplan_utilization      75.31 %    limit    74.50 to 76.50 %    PASS

Its drop figure reads sign-off's report, which the partial run does not
write, so that part failed there as it must. Those rows were removed,
with the row of the core tree. The rest of sign-off (DRC, LVS, IR, the bench
and the others) was not run on C29; the clean-checkout run does that.

3. Settings
===========

The derivative now builds with the branch (``COMPACT_MACRO_BRANCH``
defaults to ``u_ingress_fifo``), a route guard of -250 ps, and
``SIGNOFF_ECO=1``, under which the ECO stage writes eco.odb, sign-off
extracts it through a copy of the configuration, and the last round
writes final.odb. Release 1.0 sets none of these and builds as before.
A full run at the committed settings from the floorplan on (C29's base,
in trial folder e4) repeated C26's figures exactly: global route -205.8
ps, ECO stage -40.51 ps, core tree 327.9 to 366.9 ps at the tree step.

The flow's own extraction of the final layout still reads the CRC paths
short (-8.5 ps at SS), so tb/pending lists the route check's setup item
with that reason.

4. Clean-checkout runs
======================

The first clean-checkout ``make -k compact-signoff SIGNOFF_FLAGS=--record``
at 4d2698a repeated C26's stages and then stopped at sign-off's
extraction of the ECO layout:

.. code-block:: text

   error run: corner SS: there is no file build/replay_egress_compact/macros/fakeram7_256x256.lib

Make expands a rule's prerequisites where it reads the rule, and the
SRAM views were defined further down, so the extraction ran before they
existed. The trial folders had the views from earlier runs. Commit
2c869af defines them first, and the clean-checkout run was started again
at that commit.

Run C30 is the clean-checkout ``make -k compact-signoff
SIGNOFF_FLAGS=--record`` at 2c869af, started from an empty build folder
in a fresh clone with an empty HOME. It repeated C29's last round
exactly (-6.1 ps and 5 slew pins before, 19 nets routed again, two nets
bounded in round 2, none left for round 3). After 4,795 s of sign-off it
had printed these results, and the run had not ended:

.. code-block:: text

   PASS  lock, size, structure, placement, design, equiv, grid, crossings,
         lvs, bench, coverage, power, macros, parasitics
   PASS  electrical   19 of 19 items passed, 1924 s
   PASS  slack        63 of 63 items passed, 1929 s
   PASS  corners      14 of 14 items passed, 1929 s
   PASS  ir           2 of 2 items passed, 1954 s
   PASS  rtl, routing, gatesim
   PASS  drc          3 of 3 items passed, 4633 s
   PASS  mutants      2 of 2 items passed, 4795 s

The clocks, sdc and remaining checks, the summary line, the record row
and the project's own scripts after it had not been read. So C30 is not
yet a sign-off.

Run C31 repeated it at commit 9355735, whose changes since 2c869af are
documents only, on a new machine. It went to the end and passed (see its
own record).
