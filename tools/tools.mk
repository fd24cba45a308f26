# ----------------------------------------------------------------------
# tools.mk
# How each flow step calls its tool
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTHESIS         = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version 2>/dev/null)

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------
# The layout scripts take OpenROAD's commands; the tool runs one script
# and exits.

LAYOUT            = laypnr -exit
LAYOUT_VERSION    = $(shell laypnr -version 2>/dev/null)

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------
# The runner writes the reference and the job, then runs one proof.

EQUIVALENCE         = tools/equivalence.sh
