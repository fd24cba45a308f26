# ----------------------------------------------------------------------
# tools.mk
# How each flow step calls its tool
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTHESIS         = gatesyn tools/synth.tcl
# A small patch module of an ECO, synthesized alone
SYNTHESIS_PATCH   = gatesyn tools/synth_patch.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version 2>/dev/null)
# Prints the note that names a clock relaxed by one long path
SYNTHESIS_NOTES   = grep -h "FLOW-040"

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
# The layout scripts take OpenROAD's commands; the tool runs one script
# and exits.

LAYOUT            = laypnr -exit
LAYOUT_VERSION    = $(shell laypnr -version 2>/dev/null)

# Procedures for the layout tool's own commands, sourced by every
# layout script
export LAYOUT_HOOKS = tools/layout.tcl

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# The runner writes the reference and the job, then runs one proof.

EQUIVALENCE         = tools/equivalence.sh
