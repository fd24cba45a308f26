# ----------------------------------------------------------------------
# Makefile
# Flow of replay_egress from RTL to placement
# ----------------------------------------------------------------------

include tools/tools.mk

DESIGN      ?= replay_egress
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/$(DESIGN)
THREADS     ?= 4
SIGNOFF     ?= signoff
CONFIG      ?= signoff/$(DESIGN).toml

export DESIGN BUILD_DIR THREADS

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
            constraints/common.tcl constraints/test_ports.tcl constraints/scan_chains.tcl

.PHONY: all synth floorplan pdn place model test signoff-early check-floorplan \
        check-floorplan-cases clean FORCE

all: place

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# Each stage depends on a stamp that holds the checksums of its inputs
# and settings. The stamp is rewritten only when that content changes,
# so a stage is redone for a changed input and never for a date.

define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/platform.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/floorplan_settings.tcl flow/scan.tcl \
                   flow/common.tcl flow/platform.tcl constraints/scan_chains.tcl
PDN_INPUTS       = $(BUILD_DIR)/floorplan.odb flow/pdn.tcl flow/common.tcl flow/platform.tcl
PLACE_INPUTS     = $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan.tcl flow/common.tcl flow/platform.tcl $(SDC_FILES)

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.odb

$(BUILD_DIR)/synth.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(THREADS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.md5
	$(SYNTHESIS) $(BUILD_DIR) $(DESIGN) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD_DIR)/synth.log || true

$(BUILD_DIR)/floorplan.md5: $(BUILD_DIR)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.md5
	$(LAYOUT) flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/pdn.md5: $(BUILD_DIR)/floorplan.odb FORCE
	$(call stamp,$(PDN_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.md5
	$(LAYOUT) flow/pdn.tcl > $(BUILD_DIR)/pdn.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/pdn.log; exit 1; }

$(BUILD_DIR)/place.md5: $(BUILD_DIR)/pdn.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.md5
	$(LAYOUT) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	@cat $(BUILD_DIR)/place_reports/summary.rpt

$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.odb

# Later stages, not written yet: cts (clock trees, hold repair by mode),
# route, eco, and the hand-off views (GDS, LEF, Liberty per corner, SDC
# per mode, pin order). They have no targets until their scripts exist.

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check-floorplan: $(BUILD_DIR)/place.odb
	$(LAYOUT) scripts/check_floorplan.tcl

# Every case under tests/cases breaks one target, so the check must fail
# on each of them.
check-floorplan-cases: $(BUILD_DIR)/place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	    if CHECK_CASE=$$case $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD_DIR)/check_case.log 2>&1; then \
	        echo "FAIL: the floorplan check passed on $$case"; exit 1; \
	    else \
	        echo "expected failure: $$case"; grep "^check: fail" $(BUILD_DIR)/check_case.log | head -3; \
	    fi; \
	done

signoff-early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/place.def

test:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench
	$(MAKE) place
	$(MAKE) signoff-early check-floorplan check-floorplan-cases

# ----------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR)
