.. ----------------------------------------------------------------------
.. README.rst
.. Table of flow runs of replay_egress
.. ----------------------------------------------------------------------

=========================
replay_egress flow runs
=========================

Each row below is one run of the flow at full size, with the stage it
reached. Slack is at the SS corner in func mode unless the record says
otherwise. Area is the standard-cell area without macros. A record of
each run that decided something follows the table. Runs C1 to C8 are the
compact derivative's floorplans, judged at the stage given; their slack
is the last the flow reported there, their overflow column gives the
gcell edges over the adjusted capacity at global route, and the hold of
C5 is the routed database's worst hold at SS. Runs E1 to E9 are release
1.2's ECO stages on release 1.0's final database, made in the working
tree on top of the commit given, with the slack at the end of the
repair stage; R15 is release 1.0's ``make all`` that gave them their
start.

======  ==========  ============  ==========  =========  ===========  ========  =====  ===========  ==========================
run     commit      stage         cells       WNS (ps)   TNS (ns)     hold      ovfl   DRC          std-cell area (um2)
======  ==========  ============  ==========  =========  ===========  ========  =====  ===========  ==========================
S1      5c0fb95     synthesis     96,658      -1,124     -316.9       n/a       n/a    n/a          13,016
S2      5c0fb95     synthesis     87,138      -1,250     -649.0       n/a       n/a    n/a          12,020
R1      e9b2482     ECO, routed   114,622     -11.5      -0.04        +0.6      0      0            16,126
R2      6120745     ECO, routed   114,816     -36.7      -1.56        +3.4      0      0            16,221
R3      a42ea7e     ECO, routed   114,073     +0.0       0.00         +3.1      0      0            16,079
R4      a42ea7e     ECO, routed   114,039     +7.7       0.00         +3.2      0      0            16,105
R5      83c35b0     sign-off      113,608     -1.9       -0.002       +1.6      0      194          16,175
R6      83c35b0     ECO, slack    113,631     +2.3       0.000        +6.4      0      194          16,177
R11     b95f16e     sign-off      113,631     +2.3       0.000        +6.4      0      0            16,177
R12     a6157b2     release       113,631     +2.3       0.000        +6.4      0      0            16,177
R13     e340e30     views         113,631     +2.3       0.000        +6.4      0      0            16,177
R14     9355735     views         113,631     +2.3       0.000        +6.4      0      0            16,177
C1      2bcca57     global route  n/a         -162.9     -17.78       n/a       29,630 n/a         n/a
C2      2bcca57     global route  n/a         -341.4     -77.40       n/a       49,697 n/a         n/a
C3      2bcca57     global route  n/a         -115.6     -5.28        n/a       52,320 n/a         n/a
C4      2bcca57     clock tree    n/a         -87.7      n/a          n/a       n/a    n/a         n/a
C5      2bcca57     routed        n/a         -247.4     -18.10       +14.2     36,502 0           n/a
C6      2bcca57     clock tree    n/a         n/a        n/a          n/a       n/a    n/a         n/a
C7      2bcca57     global route  n/a         -314.9     -38.61       n/a       70,108 n/a         n/a
C8      83320ea     clock tree    n/a         -112.7     n/a          n/a       n/a    n/a         n/a
C9      2e8950a     placement     n/a         -749.1     -368.61      n/a       n/a    n/a         n/a
C10     2e8950a     clock tree    n/a         -79.6      n/a          n/a       n/a    n/a         n/a
C11     2e8950a     placement     n/a         -732.8     -269.34      n/a       n/a    n/a         n/a
C12     2e8950a     global route  n/a         n/a        n/a          n/a       fail   n/a         n/a
C13     2e8950a     global route  n/a         -81.7      -2.40        n/a       45,461 n/a         n/a
C14     2e8950a     ECO, routed   120,540     +1.3       0.000        +7.05     44,429 0           16,669
C15     2e8950a     clock tree    n/a         n/a        n/a          n/a       n/a    n/a         n/a
C16     2e8950a     clock tree    n/a         n/a        n/a          n/a       n/a    n/a         n/a
C17     2e8950a     clock tree    n/a         n/a        n/a          n/a       n/a    n/a         n/a
C18     2e8950a     clock tree    n/a         n/a        n/a          n/a       n/a    n/a         n/a
C19     2e8950a     clock tree    n/a         n/a        n/a          n/a       n/a    n/a         n/a
C20     2e8950a     clock tree    n/a         n/a        n/a          n/a       n/a    n/a         n/a
C21     2e8950a     ECO, routed   n/a         +1.8       n/a          +7.10     48,618 0           n/a
C22     2e8950a     ECO, routed   n/a         -0.8       n/a          +6.93     49,315 0           n/a
C23     2e8950a     ECO, routed   n/a         +0.2       n/a          +6.80     47,239 0           n/a
C24     e340e30     global route  n/a         -84.0      n/a          n/a       n/a    n/a         n/a
C25     200ea4c     sign-off      120,551     -19.0      -0.066       +1.7      47,239 0           16,660
C26     ad604de     ECO, routed   n/a         -40.5      n/a          +7.10     46,692 0           n/a
C27     3a4d035     global route  n/a         -351.4     -37.86       n/a       38,202 n/a         n/a
C28     3a4d035     ECO, routed   n/a         -48.7      n/a          +6.95     46,692 0           n/a
C29     4d2698a     last round    n/a         -8.5       n/a          n/a       46,692 0           n/a
C30     2c869af     sign-off part n/a         -8.5       n/a          n/a       46,692 0           n/a
C31     9355735     sign-off      124,326     +5.6       0.000        +2.9      46,692 0           16,980
R15     3ff828d     views         113,631     +2.3       0.000        +6.4      0      0            16,177
E1      3ff828d     ECO repair    n/a         -718.6     n/a          n/a       n/a    n/a         n/a
E2      3ff828d     ECO repair    n/a         -461.9     n/a          n/a       n/a    0           n/a
E3      3ff828d     ECO repair    n/a         -305.3     n/a          n/a       n/a    0           n/a
E4      3ff828d     ECO repair    n/a         -103.6     n/a          +7.09     n/a    0           n/a
E5      3ff828d     ECO repair    n/a         -70.7      n/a          +7.09     n/a    0           n/a
E6      3ff828d     ECO repair    n/a         -34.3      n/a          +7.09     n/a    0           n/a
E7      3ff828d     ECO repair    n/a         -11.5      n/a          +7.09     n/a    0           n/a
E8      3ff828d     ECO repair    n/a         -1.0       n/a          +7.09     n/a    0           n/a
E9      3ff828d     ECO repair    115,188     +2.0       0.000        +7.09     n/a    0           16,350
E10     34969dd     sign-off part 115,188     n/a        n/a          n/a       n/a    0           16,350
E11     dbdf8e7     sign-off part 115,188     n/a        n/a          n/a       n/a    0           16,350
E12     694037d     sign-off      115,188     +3.6       0.000        +4.3      n/a    0           16,350
E13     0191ea7     release       115,188     +3.6       0.000        +4.3      n/a    0           16,350
E14     0191ea7     timing        115,188     -222.8     n/a          +7.09     n/a    0           16,350
E15     0191ea7     timing        115,188     -78.7      n/a          +7.09     n/a    0           16,350
E16     1a39864     timing        115,188     +2.0       0.000        +7.09     n/a    0           16,350
E17     0097700     bench         n/a         n/a        n/a          n/a       n/a    n/a         n/a
E18     89f0654     sign-off      115,188     +3.6       0.000        +4.3      n/a    0           16,350
======  ==========  ============  ==========  =========  ===========  ========  =====  ===========  ==========================

Records
=======

- `S1, S2: first synthesis and window size <s1_first_synthesis.rst>`_
- `R1, R2: first runs through routing, ECO and the GDS <r1_first_route.rst>`_
- `R3: SLVT clock trees and mode constraints <r3_clock_tree.rst>`_
- `R4: macro power and the power grid <r4_power_grid.rst>`_
- `R5: RTL freeze and the first sign-off run <r5_freeze.rst>`_
- `R6: SLVT swaps and a wider hold margin in the ECO stage <r6_eco_slvt.rst>`_
- `R7: testbench at gate level and against mutants <r7_bench.rst>`_
- `R8: NAK and replay read latencies <r8_latency.rst>`_
- `R9: sign-off margins of the ECO stage <r9_margins.rst>`_
- `R10: M4 spacing markers at the SRAM pins <r10_drc_black_boxes.rst>`_
- `R11: recorded whole sign-off run <r11_closure.rst>`_
- `R12: release run <r12_release.rst>`_
- `R13 to R15: release 1.0 rebuilt beside the compact derivative and release 1.2 <r13_rebuild.rst>`_
- `C1 to C8: floorplans of the compact derivative <c1_compact_floorplans.rst>`_
- `C9 to C23 and C26: halos, clock roots and macro clocks of the derivative <c2_compact_closure.rst>`_
- `C24 and C25: clean-checkout sign-off runs of the derivative <c3_compact_signoff.rst>`_
- `C27 to C30: density, ECO margins and a round on sign-off's extraction <c4_compact_signoff_round.rst>`_
- `C31: release run of the compact derivative <c5_compact_release.rst>`_
- `E1 to E9: netlist change of release 1.2 and its timing <e1_eco_closure.rst>`_
- `E10 to E12: sign-off runs of release 1.2 <e2_eco1_signoff.rst>`_
- `E13: release run of release 1.2 <e3_eco1_release.rst>`_
- `E14 to E17: release 1.3's change on spare cells <e4_eco2_change.rst>`_
- `E18: sign-off run of release 1.3 <e5_eco2_signoff.rst>`_
