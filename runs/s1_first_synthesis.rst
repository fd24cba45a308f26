.. ----------------------------------------------------------------------
.. s1_first_synthesis.rst
.. First synthesis and the choice of WINDOW_FLITS
.. ----------------------------------------------------------------------

==========================================
S1 and S2: first synthesis and window size
==========================================

The full RTL was synthesized at the SS corner with the func constraints,
registers kept and polarity preserved, before scan insertion. S1 used the
planned window of 512 flits and S2 the smallest accepted window of 256
flits, with the same script and RTL otherwise.

The table below gives the counts from the synthesis reports. The slack
figures are by ideal clocks and fan-out wire estimates before any repair,
so they only show where the logic is deep.

==========================  ============  ============
figure                      S1 (512)      S2 (256)
==========================  ============  ============
cells                       96,658        87,138
registers                   13,970        13,170
total area (um2)            65,195.5      64,198.8
macro area (um2)            52,179.4      52,179.4
standard-cell area (um2)    13,016.1      12,019.4
==========================  ============  ============

The specification sets the window within 256 to 512 flits at the count that
comes nearest 80,000 cells. The window is a power of two because the NAK
bitmap is indexed by the sequence modulo the window, so only 256 and 512
are candidates. At 256 the count is 7,138 over 80,000 and at 512 it is
16,658 over, so ``WINDOW_FLITS`` was set to 256. The window then covers
256 flits at the native rate of 500 M flits a second, which is 512 ns of
acknowledgement round trip, or about 50 m of fiber at 5 ns/m each way.

Most of the cells are the linear checks and codes. The synthesis of the
units alone gave about 16,600 cells for the CRC-64 check, 14,700 for the
framer with its two RS(136,130) encoders and 7,700 for the FEC syndromes
and correction. Neither the RTL was padded nor its function cut to
approach the planned size.

Not yet done at this point: scan insertion, placement and any timing
repair, so the slack columns carry no judgement.
