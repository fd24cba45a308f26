# ----------------------------------------------------------------------
# equivalence.mk
# Synthesized and layout netlists against the RTL
# ----------------------------------------------------------------------

DESIGN      ?= replay_egress
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/$(DESIGN)
THREADS     ?= 4

# The layout netlist is written from the last database of the flow, so
# EQUIVALENCE_DB moves on to the routed one when that stage exists.
EQUIVALENCE_DIR           ?= build/equivalence
EQUIVALENCE_DB            ?= $(BUILD_DIR)/place.odb
EQUIVALENCE_NETLIST       ?= $(EQUIVALENCE_DIR)/layout.v
EQUIVALENCE_EDIT          ?=
EQUIVALENCE_CASES          = $(wildcard tests/cases/equivalence_*.tcl)

# Budgets in seconds, so that two undecided proofs still end within the
# ten minutes of the CI step.
EQUIVALENCE_SYNTH_BUDGET  ?= 240
EQUIVALENCE_LAYOUT_BUDGET ?= 360

EQUIVALENCE_RUN = DESIGN_JSON=$(DESIGN_JSON) THREADS=$(THREADS) $(EQUIVALENCE)

.PHONY: equivalence equivalence-synth equivalence-netlist equivalence-cases

# ----------------------------------------------------------------------
# Layout netlist
# ----------------------------------------------------------------------
# Always written anew, so that a netlist of an older or another
# database is never proved in its place. EQUIVALENCE_EDIT names a case
# under tests/cases that changes one gate of it.

equivalence-netlist: $(EQUIVALENCE_DB)
	@mkdir -p $(EQUIVALENCE_DIR)
	NETLIST_DB=$(EQUIVALENCE_DB) NETLIST_OUT=$(EQUIVALENCE_NETLIST) NETLIST_EDIT=$(EQUIVALENCE_EDIT) \
	    $(LAYOUT) scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQUIVALENCE_DIR)/netlist.log; exit 1; }
	@grep -h "^case:\|^write_netlist:" $(EQUIVALENCE_DIR)/netlist.log

# ----------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------
# One proof after the other, so that the run keeps to THREADS.

equivalence: $(BUILD_DIR)/synth.v equivalence-netlist
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_SYNTH_BUDGET) \
	    $(EQUIVALENCE_RUN) $(BUILD_DIR)/synth.v $(EQUIVALENCE_DIR)/synth
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_LAYOUT_BUDGET) \
	    $(EQUIVALENCE_RUN) $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/layout

# The synthesized netlist alone, for a level whose layout CI leaves out
equivalence-synth: $(BUILD_DIR)/synth.v
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_SYNTH_BUDGET) \
	    $(EQUIVALENCE_RUN) $(BUILD_DIR)/synth.v $(EQUIVALENCE_DIR)/synth

# Every case changes one gate of the layout netlist, so each must end
# in a found difference (exit 1). An undecided proof or a refused run
# does not count as that.
equivalence-cases: $(EQUIVALENCE_DB)
	@[ -n "$(EQUIVALENCE_CASES)" ] || { echo "FAIL: no cases tests/cases/equivalence_*.tcl"; exit 1; }
	@mkdir -p $(EQUIVALENCE_DIR)
	@for case in $(EQUIVALENCE_CASES); do \
	    name=$$(basename $$case .tcl); \
	    NETLIST_DB=$(EQUIVALENCE_DB) NETLIST_OUT=$(EQUIVALENCE_DIR)/$$name.v NETLIST_EDIT=$$case \
	        $(LAYOUT) scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/$$name.log 2>&1 \
	        || { echo "FAIL: $$case does not apply, see $(EQUIVALENCE_DIR)/$$name.log"; exit 1; }; \
	    grep -h "^case:" $(EQUIVALENCE_DIR)/$$name.log; \
	    EQUIVALENCE_BUDGET=$(EQUIVALENCE_LAYOUT_BUDGET) \
	        $(EQUIVALENCE_RUN) $(EQUIVALENCE_DIR)/$$name.v $(EQUIVALENCE_DIR)/$$name \
	        >> $(EQUIVALENCE_DIR)/$$name.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ]; then \
	        echo "expected failure: $$case"; grep -h "^equivalence: .* exit" $(EQUIVALENCE_DIR)/$$name.log; \
	    else \
	        echo "FAIL: exit $$status on $$case, see $(EQUIVALENCE_DIR)/$$name.log"; exit 1; \
	    fi; \
	done
