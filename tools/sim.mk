# ----------------------------------------------------------------------
# sim.mk
# How the checks call the simulator
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------
# One command compiles and runs a testbench in four states and exits
# non-zero on $fatal, $error or a failed assertion. The file that
# follows SIM_LIBRARY only supplies cells and never becomes a top.

SIM_RUN        = poppy sim --seed 1 --threads 4 --timescale 1ns/1ps
SIM_GATES      = -nospecify
SIM_LIBRARY    = -v
SIM_TOP        = --top
