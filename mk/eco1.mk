# ----------------------------------------------------------------------
# eco1.mk
# Release 1.2 stages on release 1.0's final database
# ----------------------------------------------------------------------

# replay_egress_eco1 is release 1.0's routed block with the replay
# cancel change and spare cells. Its sources are release 1.0's with the
# patch under eco/ applied to a copy, and its stages edit release 1.0's
# final database without moving a cell of it. Every target of the
# Makefile runs for it as eco1-TARGET.

ECO1        = replay_egress_eco1
ECO1_DIR   ?= build/$(ECO1)
ECO1_SRC    = $(ECO1_DIR)/src
ECO1_JSON   = $(ECO1_SRC)/design.json
ECO1_PATCH  = eco/replay_egress_eco1.patch
ECO1_START ?= build/$(DESIGN)/final.odb
ECO1_CANCEL = $(ECO1_DIR)/replay_cancel.v

# The hold margin of section 10.5 of the specification for a changed
# layout, one above release 1.0's 6 ps
ECO1_HOLD_MARGIN ?= 7.0

ECO1_VARS = LEVEL=$(ECO1) BUILD_DIR=$(ECO1_DIR) DESIGN_JSON=$(ECO1_JSON) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
            DFT_DIR=$(ECO1_DIR)/dft LATENCY_DIR=$(ECO1_DIR)/latency \
            PLACED_DB=$(ECO1_DIR)/final.odb CHAIN_LIST=build/$(DESIGN)/scan_chains.txt SCAN_SPARES='spare_*' \
            MEASURE_DIR=$(ECO1_DIR)/measure MEASURE_DB=$(ECO1_DIR)/final.odb MEASURE_SPARES='spare_*' \
            EQUIVALENCE_DIR=$(ECO1_DIR)/equivalence \
            PICTURE=doc/layout_eco1.png PICTURE_MARKS=$(ECO1_DIR)/final.def

.PHONY: eco1-sources

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# A copy of rtl/ and tb/ with the patch applied, and a copy of
# design.json that names the copied files.

ECO1_SOURCES = $(ECO1_PATCH) design.json $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)

eco1-sources: $(ECO1_JSON)

$(ECO1_DIR)/sources.md5: FORCE
	$(call stamp,$(ECO1_SOURCES),)

$(ECO1_JSON): $(ECO1_DIR)/sources.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO1_PATCH)
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    copy = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	    design["files"] = [copy(path) for path in design["files"]]; \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    design["model"] = copy(design["model"]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@.new
	mv $@.new $@

eco1-%: $(ECO1_JSON)
	$(MAKE) $(ECO1_VARS) $*

.PHONY: eco1-signoff eco1-checks eco1-early-checks eco1-layout-checks

# Sign-off of release 1.2, then the project's own scripts and the spare
# report on the same databases
eco1-signoff: $(ECO1_JSON)
	$(MAKE) eco
	$(MAKE) $(ECO1_VARS) macro-views synth $(ECO1_DIR)/reference.v
	$(MAKE) $(ECO1_VARS) signoff spares spares-cases reference-equivalence

# What CI runs of release 1.2: the bench of the changed RTL and its
# synthesis, which need no layout, then on release 1.0's final database
# the netlist change and placement, the proof of the changed netlist and
# the spare report
eco1-checks: eco1-early-checks eco1-layout-checks

eco1-early-checks: $(ECO1_JSON)
	$(MAKE) $(ECO1_VARS) macro-views
	$(SIGNOFF) run signoff/$(ECO1).toml --only design,bench --out build/signoff/$(ECO1).bench
	$(MAKE) $(ECO1_VARS) synth

eco1-layout-checks: $(ECO1_JSON)
	$(MAKE) $(ECO1_VARS) $(ECO1_DIR)/cells.odb
	$(MAKE) $(ECO1_VARS) EQUIVALENCE_DB=$(ECO1_DIR)/cells.odb equivalence
	$(MAKE) $(ECO1_VARS) SPARES_DB=$(ECO1_DIR)/cells.odb spares spares-cases

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# The rules below stand only in the make that builds the level, where
# they take the place of the flow's own stages.

ifeq ($(LEVEL),$(ECO1))

ECO1_LAYOUT_INPUTS = flow/common.tcl flow/platform.tcl $(LAYOUT_HOOKS)

# Cancel logic, synthesized alone from its module
$(ECO1_CANCEL): eco/replay_cancel.sv eco/replay_cancel.sdc tools/synth_patch.tcl flow/platform.tcl
	@mkdir -p $(@D)
	$(SYNTHESIS_PATCH) $@ replay_cancel eco/replay_cancel.sdc eco/replay_cancel.sv > $(ECO1_DIR)/replay_cancel.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/replay_cancel.log; exit 1; }

# Netlist change: the cancel logic joins the start database
$(ECO1_DIR)/netlist.md5: $(ECO1_START) $(ECO1_CANCEL) FORCE
	$(call stamp,$(ECO1_START) $(ECO1_CANCEL) flow/eco1/netlist.tcl flow/eco1/trace.tcl $(ECO1_LAYOUT_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(ECO1_DIR)/netlist.odb: $(ECO1_DIR)/netlist.md5
	ECO1_START=$(ECO1_START) ECO1_PATCH_NETLIST=$(ECO1_CANCEL) \
	    $(LAYOUT) flow/eco1/netlist.tcl > $(ECO1_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/netlist.log; exit 1; }
	@grep -h "^netlist: [0-9]" $(ECO1_DIR)/netlist.log

# Placement of the new cells and the spares in free sites
$(ECO1_DIR)/cells.md5: $(ECO1_DIR)/netlist.odb FORCE
	$(call stamp,$(ECO1_DIR)/netlist.odb flow/eco1/cells.tcl $(ECO1_LAYOUT_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(ECO1_DIR)/cells.odb: $(ECO1_DIR)/cells.md5
	$(LAYOUT) flow/eco1/cells.tcl > $(ECO1_DIR)/cells.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/cells.log; exit 1; }
	@grep -h "^cells:" $(ECO1_DIR)/cells.log

# Incremental routing of the nets whose pins changed
$(ECO1_DIR)/wires.md5: $(ECO1_DIR)/cells.odb FORCE
	$(call stamp,$(ECO1_DIR)/cells.odb flow/eco1/wires.tcl $(ECO1_LAYOUT_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(ECO1_DIR)/wires.odb: $(ECO1_DIR)/wires.md5
	$(LAYOUT) flow/eco1/wires.tcl > $(ECO1_DIR)/wires.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/wires.log; exit 1; }
	@grep -h "^wires:" $(ECO1_DIR)/wires.log

# Timing repair with every start cell fixed
$(ECO1_DIR)/repair.md5: $(ECO1_DIR)/wires.odb FORCE
	$(call stamp,$(ECO1_DIR)/wires.odb flow/eco1/repair.tcl flow/eco_edits.tcl flow/timing.tcl $(ECO1_LAYOUT_INPUTS) \
	             $(SDC_FILES),$(LAYOUT_VERSION) $(THREADS) $(ECO_HOLD_MARGIN))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(ECO1_DIR)/repair.md5
	$(LAYOUT) flow/eco1/repair.tcl > $(ECO1_DIR)/repair.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/repair.log; exit 1; }
	@grep -h "^repair:\|^timing:" $(ECO1_DIR)/repair.log

# Reference of sign-off's equiv check: release 1.0's synthesized netlist
# as a database, the same netlist change as on the layout, and back
ECO1_REFERENCE = $(ECO1_DIR)/reference.v
ECO1_SYNTH_10  = build/$(DESIGN)/synth.v

$(ECO1_DIR)/reference.md5: $(ECO1_CANCEL) FORCE
	$(call stamp,$(ECO1_SYNTH_10) $(ECO1_CANCEL) flow/eco1/reference.tcl flow/eco1/netlist.tcl flow/eco1/trace.tcl \
	             $(ECO1_LAYOUT_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(ECO1_REFERENCE): $(ECO1_DIR)/reference.md5
	@mkdir -p $(ECO1_DIR)/reference
	REFERENCE_STEP=read REFERENCE_NETLIST=$(ECO1_SYNTH_10) REFERENCE_DB=$(ECO1_DIR)/reference/synth.odb \
	    $(LAYOUT) flow/eco1/reference.tcl > $(ECO1_DIR)/reference/read.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/reference/read.log; exit 1; }
	BUILD_DIR=$(ECO1_DIR)/reference ECO1_START=$(ECO1_DIR)/reference/synth.odb ECO1_PATCH_NETLIST=$(ECO1_CANCEL) \
	    $(LAYOUT) flow/eco1/netlist.tcl > $(ECO1_DIR)/reference/netlist.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/reference/netlist.log; exit 1; }
	@grep -h "^netlist: [0-9]" $(ECO1_DIR)/reference/netlist.log
	REFERENCE_STEP=write REFERENCE_NETLIST=$@ REFERENCE_DB=$(ECO1_DIR)/reference/netlist.odb \
	    $(LAYOUT) flow/eco1/reference.tcl > $(ECO1_DIR)/reference/write.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/reference/write.log; exit 1; }

# The reference proved equal to the changed RTL
.PHONY: reference-equivalence

reference-equivalence: $(ECO1_REFERENCE)
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_LAYOUT_BUDGET) \
	    $(EQUIVALENCE_RUN) $(ECO1_REFERENCE) $(EQUIVALENCE_DIR)/reference

endif

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------
# The spares of the final database by cell type and unit region, with
# their rules. Every case under tests/cases/spares_*.tcl breaks one rule,
# so the report must fail on each.

.PHONY: spares spares-cases

SPARES_DB  ?= $(BUILD_DIR)/final.odb
SPARES_DIR ?= $(BUILD_DIR)/spares

spares:
	@mkdir -p $(SPARES_DIR)
	MEASURE_DB=$(SPARES_DB) $(LAYOUT) scripts/report_spares.tcl > $(SPARES_DIR)/report.log 2>&1; status=$$?; \
	    grep -v "^\[\|^read\|generated-by" $(SPARES_DIR)/report.log; exit $$status

spares-cases:
	@mkdir -p $(SPARES_DIR)
	@for case in tests/cases/spares_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if MEASURE_DB=$(SPARES_DB) SPARES_CASE=$$case $(LAYOUT) scripts/report_spares.tcl > $(SPARES_DIR)/$$name.log 2>&1; then \
	        echo "spares-cases: fail, the report passed on $$case"; exit 1; \
	    fi; \
	    grep -q "^report_spares: FAIL" $(SPARES_DIR)/$$name.log \
	        || { tail -5 $(SPARES_DIR)/$$name.log; echo "spares-cases: fail, $$case did not reach a verdict"; exit 1; }; \
	    echo "expected failure: $$case"; grep "^report_spares: fail" $(SPARES_DIR)/$$name.log | head -2; \
	done
