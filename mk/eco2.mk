# ----------------------------------------------------------------------
# eco2.mk
# Release 1.3 stages on release 1.2's final database
# ----------------------------------------------------------------------

# replay_egress_eco2 is release 1.2's routed block with the revision
# field of BLOCK_ID made from spare cells, a change of wires and vias
# alone. Its sources are release 1.2's with the patch under eco/ applied
# on top, and its stages rewire release 1.2's final database without
# adding, moving or resizing a cell. Every target of the Makefile runs
# for it as eco2-TARGET.

ECO2        = replay_egress_eco2
ECO2_DIR   ?= build/$(ECO2)
ECO2_SRC    = $(ECO2_DIR)/src
ECO2_JSON   = $(ECO2_SRC)/design.json
ECO2_PATCH  = eco/replay_egress_eco2.patch
ECO2_START ?= build/$(ECO1)/final.odb
ECO2_GATES  = eco/block_revision.v
ECO2_PORTS  = eco/block_revision.ports

# Spares are taken within 40 um of the logic they join. New wires stay
# on M2 to M5, and wires that a net leaves on a lost pin are taken off
# down to M5, the highest layer of the touched nets near the change. A
# spare whose tie net has wires above M5 is not taken (specification,
# section 14.4).
ECO2_REACH        ?= 40
ECO2_LAYERS       ?= M1 M2 M3 M4 M5
ECO2_WIRES_LAYERS ?= M2 M3 M4 M5

ECO2_VARS = LEVEL=$(ECO2) BUILD_DIR=$(ECO2_DIR) DESIGN_JSON=$(ECO2_JSON) ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
            DFT_DIR=$(ECO2_DIR)/dft LATENCY_DIR=$(ECO2_DIR)/latency \
            PLACED_DB=$(ECO2_DIR)/final.odb CHAIN_LIST=build/$(DESIGN)/scan_chains.txt SCAN_SPARES='spare_*' \
            MEASURE_DIR=$(ECO2_DIR)/measure MEASURE_DB=$(ECO2_DIR)/final.odb MEASURE_SPARES='spare_*' \
            EQUIVALENCE_DIR=$(ECO2_DIR)/equivalence SPARES_MAP=$(ECO2_DIR)/spare_map.txt \
            PICTURE=doc/layout_eco2.png PICTURE_MARKS=$(ECO2_DIR)/final.def PICTURE_USED=$(ECO2_DIR)/spare_map.txt

.PHONY: eco2-sources

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# A copy of rtl/ and tb/ with release 1.2's patch and then release
# 1.3's applied, and a copy of design.json that names the copied files.

ECO2_SOURCES = $(ECO1_PATCH) $(ECO2_PATCH) design.json $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv)

eco2-sources: $(ECO2_JSON)

$(ECO2_DIR)/sources.md5: FORCE
	$(call stamp,$(ECO2_SOURCES),)

$(ECO2_JSON): $(ECO2_DIR)/sources.md5
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO1_PATCH)
	patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $(ECO2_PATCH)
	python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); \
	    copy = lambda path: sys.argv[1] + "/" + path if path.startswith(("rtl/", "tb/")) else path; \
	    design["files"] = [copy(path) for path in design["files"]]; \
	    design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
	    design["model"] = copy(design["model"]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO2_SRC) $@.new
	mv $@.new $@

eco2-%: $(ECO2_JSON)
	$(MAKE) $(ECO2_VARS) $*

.PHONY: eco2-signoff eco2-checks eco2-early-checks eco2-layout-checks

# Sign-off of release 1.3, then the project's own scripts, the spare
# report and the comparison with release 1.2's netlist on the same
# databases
eco2-signoff: $(ECO2_JSON)
	$(MAKE) eco
	$(MAKE) $(ECO1_VARS) eco $(ECO1_DIR)/reference.v
	$(MAKE) $(ECO2_VARS) macro-views synth $(ECO2_DIR)/reference.v
	$(MAKE) $(ECO2_VARS) signoff spares spares-cases spares-map-cases reference-equivalence \
	    compare-netlists compare-netlists-cases

# What CI runs of release 1.3: the bench of the changed RTL, its
# synthesis and the proof of that synthesis, which need no layout
eco2-checks: $(ECO2_JSON)
	$(MAKE) $(ECO2_VARS) macro-views
	$(SIGNOFF) run signoff/$(ECO2).toml --only design,bench --out build/signoff/$(ECO2).bench
	$(MAKE) $(ECO2_VARS) synth
	$(MAKE) $(ECO2_VARS) equivalence-synth

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------
# The rules below stand only in the make that builds the level, where
# they take the place of the flow's own stages.

ifeq ($(LEVEL),$(ECO2))

ECO2_LAYOUT_INPUTS = flow/common.tcl flow/platform.tcl $(LAYOUT_HOOKS)

# Release 1.2's final DEF as signed off (runs E9, E10, E12 and E13). A
# metal-only change must fit the base layers of the wafers already
# made, so a start that make rebuilt in any other form stops the flow.
ECO2_START_DEF     = $(basename $(ECO2_START)).def
ECO2_START_DEF_MD5 = 270217d1b7c36f981ab4165ee747ff8d

# Spare mapping: each gate of the change onto a free spare
$(ECO2_DIR)/map.md5: $(ECO2_START) FORCE
	@[ "$$(md5sum < $(ECO2_START_DEF) | cut -d' ' -f1)" = "$(ECO2_START_DEF_MD5)" ] \
	    || { echo "map: fail, $(ECO2_START_DEF) is not release 1.2's signed-off layout ($(ECO2_START_DEF_MD5))"; exit 1; }
	$(call stamp,$(ECO2_START) $(ECO2_GATES) $(ECO2_PORTS) flow/eco2/map.tcl $(ECO2_LAYOUT_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(ECO2_REACH) $(ECO2_LAYERS))

$(ECO2_DIR)/map.odb $(ECO2_DIR)/spare_map.txt $(ECO2_DIR)/map_nets.txt &: $(ECO2_DIR)/map.md5
	MAP_START=$(ECO2_START) MAP_TARGET=spares MAP_DB=$(ECO2_DIR)/map.odb ECO2_GATES=$(ECO2_GATES) ECO2_PORTS=$(ECO2_PORTS) \
	    ECO2_REACH=$(ECO2_REACH) ECO2_LAYERS="$(ECO2_LAYERS)" \
	    $(LAYOUT) flow/eco2/map.tcl > $(ECO2_DIR)/map.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/map.log; exit 1; }
	@grep -h "^map: [0-9]" $(ECO2_DIR)/map.log
	@cat $(ECO2_DIR)/spare_map.txt

# Routing of the touched nets, every other wire held. A touched net
# first loses its wires on the pins it lost, and keeps the rest.
$(ECO2_DIR)/wires.md5: $(ECO2_DIR)/map.odb FORCE
	$(call stamp,$(ECO2_DIR)/map.odb $(ECO2_DIR)/map_nets.txt $(ECO2_DIR)/map_cuts.txt flow/eco2/cuts.tcl \
	             flow/eco2/cut_wires.py flow/eco2/wires.tcl $(ECO2_LAYOUT_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(ECO2_LAYERS) $(ECO2_WIRES_LAYERS))

$(ECO2_DIR)/wires.odb: $(ECO2_DIR)/wires.md5
	$(LAYOUT) flow/eco2/cuts.tcl > $(ECO2_DIR)/cuts.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/cuts.log; exit 1; }
	@grep -h "^cuts:" $(ECO2_DIR)/cuts.log
	python3 flow/eco2/cut_wires.py $(ECO2_DIR)/map.def $(ECO2_DIR)/cut_pins.txt $(ECO2_DIR)/kept_pins.txt \
	    $(ECO2_DIR)/cut.def $(ECO2_LAYERS) > $(ECO2_DIR)/cut_wires.log
	@cat $(ECO2_DIR)/cut_wires.log
	WIRES_LAYERS="$(ECO2_WIRES_LAYERS)" $(LAYOUT) flow/eco2/wires.tcl > $(ECO2_DIR)/wires.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/wires.log; exit 1; }
	@grep -h "^wires:" $(ECO2_DIR)/wires.log

# Timing on the flow's extraction, then the final database
$(ECO2_DIR)/timing.md5: $(ECO2_DIR)/wires.odb FORCE
	$(call stamp,$(ECO2_DIR)/wires.odb flow/eco2/timing.tcl flow/timing.tcl $(ECO2_LAYOUT_INPUTS) $(SDC_FILES),$(LAYOUT_VERSION) $(THREADS) $(ECO_HOLD_MARGIN))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(ECO2_DIR)/timing.md5
	TIMING_DB=$(ECO2_DIR)/wires.odb TIMING_REPORTS=$(ECO2_DIR)/timing_reports TIMING_WRITE=1 \
	    $(LAYOUT) flow/eco2/timing.tcl > $(ECO2_DIR)/timing.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/timing.log; exit 1; }
	@grep -h "^timing:" $(ECO2_DIR)/timing.log

# A close view of the rewired region, drawn as the whole picture is
.PHONY: close-picture

close-picture: $(GDS) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(GDS) doc/layout_eco2_close.png 640 $(ECO2_DIR)/final.def \
	    $(ECO2_DIR)/spare_map.txt 118 130 168 190

# The path that the change joins, timed on release 1.2's final database
.PHONY: start-timing

start-timing: $(ECO2_DIR)/start_timing.log

$(ECO2_DIR)/start_timing.log: $(ECO2_START) flow/eco2/timing.tcl flow/timing.tcl $(SDC_FILES)
	TIMING_DB=$(ECO2_START) TIMING_REPORTS=$(ECO2_DIR)/start_timing_reports TIMING_WRITE=0 \
	    $(LAYOUT) flow/eco2/timing.tcl > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	@grep -h "^timing:" $@

# Reference of sign-off's equiv check: release 1.2's reference with the
# same gates added as new cells
ECO2_REFERENCE = $(ECO2_DIR)/reference.v
ECO2_REFERENCE_START = $(ECO1_DIR)/reference.v

$(ECO2_DIR)/reference.md5: FORCE
	$(call stamp,$(ECO2_REFERENCE_START) $(ECO2_GATES) $(ECO2_PORTS) flow/eco1/reference.tcl flow/eco2/map.tcl \
	             $(ECO2_LAYOUT_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(ECO2_REFERENCE): $(ECO2_DIR)/reference.md5
	@mkdir -p $(ECO2_DIR)/reference
	REFERENCE_STEP=read REFERENCE_NETLIST=$(ECO2_REFERENCE_START) REFERENCE_DB=$(ECO2_DIR)/reference/start.odb \
	    $(LAYOUT) flow/eco1/reference.tcl > $(ECO2_DIR)/reference/read.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/reference/read.log; exit 1; }
	BUILD_DIR=$(ECO2_DIR)/reference MAP_START=$(ECO2_DIR)/reference/start.odb MAP_TARGET=cells \
	    MAP_DB=$(ECO2_DIR)/reference/map.odb ECO2_GATES=$(ECO2_GATES) ECO2_PORTS=$(ECO2_PORTS) \
	    $(LAYOUT) flow/eco2/map.tcl > $(ECO2_DIR)/reference/map.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/reference/map.log; exit 1; }
	@grep -h "^map: [0-9]" $(ECO2_DIR)/reference/map.log
	REFERENCE_STEP=write REFERENCE_NETLIST=$@ REFERENCE_DB=$(ECO2_DIR)/reference/map.odb \
	    $(LAYOUT) flow/eco1/reference.tcl > $(ECO2_DIR)/reference/write.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/reference/write.log; exit 1; }

# The reference proved equal to the changed RTL
.PHONY: reference-equivalence

reference-equivalence: $(ECO2_REFERENCE)
	EQUIVALENCE_BUDGET=$(EQUIVALENCE_LAYOUT_BUDGET) \
	    $(EQUIVALENCE_RUN) $(ECO2_REFERENCE) $(EQUIVALENCE_DIR)/reference

# Release 1.2's final netlist against release 1.3's: nothing but the
# used spares and the moved pins may differ
COMPARE_OLD   = $(ECO1_DIR)/final.v
COMPARE_NEW   = $(ECO2_DIR)/final.v
COMPARE_MAP   = $(ECO2_DIR)/spare_map.txt
COMPARE_MOVED = $(ECO2_PORTS)

endif
