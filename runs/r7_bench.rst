.. ----------------------------------------------------------------------
.. r7_bench.rst
.. Run R7 of the testbench at gate level and against mutants
.. ----------------------------------------------------------------------

=====================================================
R7: testbench at gate level and against mutants
=====================================================

R7 changed the testbench alone. Its reference model packages and the RTL
were left as they were. The sign-off function checks were run at four
cores on the RTL of commit ab1f8da, and the gate-level runs on the
netlists of the clean rebuild of that commit.

1. Gate-level runs from random starts
=====================================

1.1 Cause
---------

Every gate-level run failed from every random start and from all ones.
The first failing lines of ``signoff run --only gatesim`` before the fix
were these.

.. code-block:: text

    synth/test=workload: BENCH FAIL 55.889 ns workload: flit at block 0 fails its RS parity or header check
    final/test=workload: BENCH FAIL 0.833 ns workload: ltx_data is not zero while ltx_valid is low

The bench samples the outputs at the clock edge. At the first clk_ltx
edge the line output registers still hold their power-up values, and
the bench gave that beat to the far-end parser, which then took the idle
beats after the restart as the rest of a damaged flit. The interface
specification, sections 8.4 and 8.6, makes ltx_valid and ltx_data 0 only
from the first clk_ltx edge while rst_ltx_n is asserted.

A trace of the final netlist, built from sign-off's flat netlist with the
bench and a probe on the ports, shows that the design keeps that rule
from two random starts and from all ones. The values below are sampled at
each edge, so they are those before the edge.

.. code-block:: text

    seed 2: TRACE 0.833 ns clk_ltx edge: rst_ltx_n 0, ltx_valid 1, ltx_data[63:0] 25816d639b206985
    seed 2: TRACE 1.721 ns clk_ltx edge: rst_ltx_n 0, ltx_valid 0, ltx_data[63:0] 0000000000000000
    ones:   TRACE 0.833 ns clk_ltx edge: rst_ltx_n 0, ltx_valid 1, ltx_data[63:0] ffffffffffffffff
    ones:   TRACE 1.721 ns clk_ltx edge: rst_ltx_n 0, ltx_valid 0, ltx_data[63:0] 0000000000000000

1.2 Fix
-------

The bench judges ltx_valid and ltx_data, and feeds the parser, only from
the second clk_ltx edge of the power-up reset on. The check that
ltx_valid is low in a line reset already started at the second edge of
each reset and is unchanged. The counters of edges in reset and the
counts of native messages, which had no starting value and were filled at
random at gate level, now start at 0.

The corrected check was run once on a copy of the RTL edited by
``tests/cases/bench_line_valid_after_reset.sed``, in which ltx_valid
takes the reset one clk_ltx edge late. From all ones the workload run
failed at the first judged edge.

.. code-block:: text

    BENCH FAIL 1.721 ns workload: ltx_valid is high while rst_ltx_n is asserted

From zeros the same copy passes the workload run, because ltx_valid is
already 0 at power-up, and fails the line reset run at 1942.001 ns with
the same message.

2. Mutants
==========

The mutants run before the change caught 22 of 30 drawn mutants and 16
of 20 in control logic. Each survivor was given a test from the stated
behaviour, as the following table lists. The draw did not change.

=================================================  =====================================================  ================
Survivor                                           Test                                                   Result
=================================================  =====================================================  ================
1, ring_node frame_start stuck at 0                registers: a short frame for this node right after a   caught
                                                   served read must pass unchanged (Interface, 6.2)
3, nrx reset_sync bypass stuck in reset            test_mode run: native traffic through tclk             caught
8, NRX_DUPLICATES Gray bit 5                       native_errors: 70 duplicates more, counter read        caught
9, native_receive in_valid stuck at 1              every run: flit start and data change in cycles with   caught
                                                   nrx_valid low (Interface, 2.1)
16, core clock mux passes clk_core in test mode    test_mode run: functional clocks stopped high          caught
23, carry into the upper half of NAKS_ACCEPTED     selective_naks: 65,601 accepted NAKs, read exactly     caught
101, ring read not failed when unanswered          test_mode run: a read must end in error with data 0    caught
4, request toggle after a channel reset            none                                                   survived
6, ingress restart seen in RESUME                  none                                                   survived
94 and 109, ingress peer-reset flag not held       none                                                   survived
96, first cycle after the ingress crossing opens   none                                                   survived
=================================================  =====================================================  ================

The new run ``test_mode`` sets test_mode to 1 under reset, runs tclk at
5 ns and holds the four functional clocks high, so a clock mux that let
one through would stop its domain. Each reset is driven directly, and
sib_ack_ready must rise at the first tclk edge after rst_core_n is
released, where the synchronizer would take two edges more. The run then
writes REPLAY_TIMEOUT to 200 in the quiet interval and times the second
restart flit from it, reads BLOCK_ID, and sends 310 native flits through
all four domains to the far end. In test mode the request and the answer
of a register read pass two synchronizers and the register file, 7 tclk
cycles in all, while the command byte leaves the node 5 cycles after the
address byte, so every read must end with done, error and data 0. No
scan chain exists in the RTL and scan_en stays 0, so shift through the
chains is covered by the project's own scan shift check and not by this
run.

The remaining survivors could not be reached at the ports within the
reset rules of replay_egress Integration Notes, section 2.1.

* Survivor 4 repeats the last ring write only when the core reset ends
  before the ring node has seen it. Both in function and in test mode a
  core reset of the minimum length is seen by the ring node, which clears
  the write flag, before the core leaves reset. Only a core reset of two
  tclk cycles in test mode, below the minimum of three, shows it.
* Survivor 6 loses one way in which the ingress crossing's core side
  sets its peer-reset flag. Every native receive reset of the minimum
  length reaches that side through its reset synchronizer at least as
  early as through the phases, and the flag is set in either case.
* Survivors 94 and 109 let that flag fall when the synchronized reset
  falls, before the crossing is ready. The core then sends its update a
  few cycles earlier, and native receive holds it until the crossing
  opens, so no port shows the difference.
* Survivor 96 drops the first cycle after the ingress crossing opens.
  In that cycle native receive is still loading after its own reset, or
  still holds the reset flag of a core reset, so no flit is taken there
  in either case.

3. Figures
==========

The next table compares the sign-off function checks before and after
the change.

================================================  ======================  ======================
Check                                             before                  after
================================================  ======================  ======================
gatesim, runs passing on both netlists            0 of 22                 24 of 24
mutants, all                                      22 of 30                28 of 30
mutants, control                                  16 of 20                17 of 20
coverage, lines                                   99.42 %                 99.61 %
coverage, branches                                98.53 %                 99.02 %
bench runs                                        11                      12
RTL simulation of all runs (rtl_simulation_s)     8.3 s                   16.3 s
================================================  ======================  ======================

Of the 16.3 s, the selective_naks run takes 8.0 s for the 125 us of NAKs
that carry NAKS_ACCEPTED past 65,535. On the netlists that run takes
about 140 s from each start.

The runs were these.

* ``signoff run -j 4 signoff/replay_egress.toml --only design,bench,coverage``
  gave design 14 of 14, bench 19 of 19 and coverage 3 of 3 items passed.
* ``signoff run -j 4 signoff/replay_egress.toml --only bench,coverage,mutants``
  gave 93.3 % of all and 85 % of control mutants. Its one failing item
  is the open row ``replay_egress:mutants:all``, under which nothing
  fails any more.
* ``signoff run -j 4 signoff/replay_egress.toml --only gatesim`` passed
  every run from seed1, seed2, seed3 and ones on both netlists. Its one
  failing item is the open row ``replay_egress:gatesim``, under which
  nothing fails any more.

4. Not run
==========

The whole sign-off command was not run with this bench in this record;
the two open rows were removed with the change. The bad input of section
1.2 was run by hand and is kept as a case, but no make target runs it. A
simulation of the RTL from a random start (not a sign-off case) still
fails in its first nanoseconds, because a reset that is low from time 0
gives the RTL reset synchronizer no edge, while the netlist's cells clear
at power-on.
