# ----------------------------------------------------------------------
# scan_chains.tcl
# Scan chain numbers of each clock domain
# ----------------------------------------------------------------------
# The 32 chains are shared out by each domain's count of scanned
# registers. The scan stitching stops when the counts of the netlist ask
# for another share.

set scan_chains(core) {0 15}
set scan_chains(nrx)  {16 28}
set scan_chains(ltx)  {29 30}
set scan_chains(ring) {31 31}
