.. ----------------------------------------------------------------------
.. r13_rebuild.rst
.. Runs R13 to R15, release 1.0 rebuilt
.. ----------------------------------------------------------------------

==================================================
R13: Release 1.0 rebuilt beside the compact derivative
==================================================

The compact derivative shares release 1.0's flow scripts, and several of
them gained options for it (floorplan settings file, North strip, fixed
clock roots, placement density, macro halo of the power grid, macro clock
hops and branches, the ECO stage's hold margin and its ban on delay cells
in setup repair). None of the options is set for release 1.0. R13 shows
that release 1.0 still builds R12's database.

``make all`` ran in a clean clone of commit e340e30 with an empty build
folder, at four threads, and took 1,392 s. The flow's figures repeated
R12's exactly: the ECO stage's log lines are the same to the digit (func
SS +2.31 ps, hold +6.35 ps at FF, 58 nets routed again, no router
violation), and the final netlist is the same file. The views' checksums,
against the manifest of R12's views, are given in the following table.

==========================  ============  ==================================
View                        Same as R12   Note
==========================  ============  ==================================
netlist                     yes
LEF                         yes
pin order                   yes
Liberty SS, TT, FF          yes
SDC func, shift, capture    yes
GDS                         no            carries the date of its writing
SPEF SS, TT, FF             no            carries the date of its writing
==========================  ============  ==================================

Commits ad604de and 01ee2e6 then changed the tree step's script (the
clock branch option and a refactor of it). After each, ``make all`` in
the same folder redid only the tree step, which wrote a database of the
same content (checksum c90dd780...), so no later stage ran again and the
netlist stayed the same file. The other commits after e340e30 change the
derivative's settings, CI and the documents.

Commits 4d2698a to c9c9bab changed the ECO stage's script (an output
name that only the derivative sets, and the routing of changed nets moved
into a file of its own) and added a layout procedure. In the same folder
at c9c9bab, ``make eco`` redid every stage from the placement, whose
inputs include that procedure's file, and the ECO stage wrote a final
database of the same checksum as before (81a3a68f...).

Run R14, at commit 9355735 on a newly installed machine of the same kind,
was ``make all``. It ran in an empty build folder at four threads and took
1,350 s. The ECO stage's log lines were the same as R12's (58 nets routed
again, no router violation), and the final database had the same
checksum (81a3a68f...). The views were written again in the same run.

Run R15, at commit 3ff828d on a newly installed machine of the same kind,
was ``make all`` in an empty build folder at four threads and took
1,254 s. The final database had the same checksum (81a3a68f...), and the
netlist, LEF, pin order and the three Liberty models had the checksums of
R12's manifest (a0e0eae1..., d01e0f63..., 9d9f85a8..., b0e18d09...,
6cf9c3c4... and 720d1a42...). R15's final database is the start of
release 1.2's ECO stages (runs E1 to E10). The clean checkout of run E10
at 34969dd rebuilt it again, with the same checksum.
