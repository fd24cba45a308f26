# ----------------------------------------------------------------------
# Makefile
# Flow of replay_egress from RTL to hand-off views
# ----------------------------------------------------------------------

include tools/tools.mk

DESIGN        ?= replay_egress
LEVEL         ?= $(DESIGN)
DESIGN_JSON   ?= design.json
BUILD_DIR     ?= build/$(LEVEL)
THREADS       ?= 4
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
CONFIG        ?= signoff/$(LEVEL).toml

FLOORPLAN_SETTINGS ?= flow/floorplan_settings.tcl

export DESIGN LEVEL BUILD_DIR THREADS FLOORPLAN_SETTINGS PLACE_DENSITY ECO_HOLD_MARGIN CTS_MACRO_HOP CTS_MACRO_BRANCH

# ----------------------------------------------------------------------
# Own checks and measurements
# ----------------------------------------------------------------------
# The equivalence proof takes the last database of the flow.

EQUIVALENCE_DB = $(BUILD_DIR)/final.odb
MEASURE_STAGE  = final
PLACED_DB      = $(BUILD_DIR)/place.odb

include mk/checks.mk
include mk/measure.mk
include mk/equivalence.mk
include mk/eco1.mk
include mk/eco2.mk
include mk/eco2_checks.mk

.DEFAULT_GOAL := all

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/capture.sdc \
            constraints/common.tcl constraints/test_ports.tcl constraints/scan_chains.tcl

.PHONY: all synth floorplan pdn place cts route eco gds views lef liberty sdc pins \
        netlist spef macro-views bumps picture model test signoff-early signoff-ir check-floorplan \
        check-floorplan-cases check-route check-route-cases check-views check-views-cases manifest signoff clean FORCE \
        flow-checks placed-checks compact-placed-checks

all: gds views

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# Each stage depends on a stamp that holds the checksums of its inputs
# and settings. The stamp is rewritten only when that content changes,
# so a stage is redone for a changed input and never for a date.

# Two makes that run side by side may stamp the same stage, so each
# writes a file of its own first.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "stamp: $@ changed"; fi
endef

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

SYNTH_INPUTS     = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/platform.tcl
FLOORPLAN_INPUTS = $(BUILD_DIR)/synth.v flow/floorplan.tcl $(FLOORPLAN_SETTINGS) flow/floorplan_settings.tcl flow/scan.tcl \
                   flow/common.tcl $(LAYOUT_HOOKS) flow/platform.tcl constraints/scan_chains.tcl
PDN_INPUTS       = $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(FLOORPLAN_SETTINGS) flow/floorplan_settings.tcl flow/common.tcl \
                   $(LAYOUT_HOOKS) flow/platform.tcl
PLACE_INPUTS     = $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan.tcl flow/common.tcl $(LAYOUT_HOOKS) flow/platform.tcl $(SDC_FILES)
CTS_INPUTS       = $(BUILD_DIR)/place.odb flow/cts.tcl flow/timing.tcl flow/common.tcl $(LAYOUT_HOOKS) flow/platform.tcl \
                   $(SDC_FILES)
HOLD_INPUTS      = $(BUILD_DIR)/cts_tree.odb flow/cts_hold.tcl flow/timing.tcl flow/common.tcl $(LAYOUT_HOOKS) \
                   flow/platform.tcl $(SDC_FILES)
ROUTE_INPUTS     = $(BUILD_DIR)/cts.odb flow/route.tcl flow/timing.tcl flow/common.tcl $(LAYOUT_HOOKS) flow/platform.tcl \
                   $(SDC_FILES)
ECO_INPUTS       = $(BUILD_DIR)/route.odb flow/eco.tcl flow/eco_edits.tcl flow/timing.tcl flow/common.tcl $(LAYOUT_HOOKS) flow/platform.tcl \
                   $(SDC_FILES)

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/place.odb
cts:       $(BUILD_DIR)/cts.odb
route:     $(BUILD_DIR)/route.odb
eco:       $(BUILD_DIR)/final.odb

$(BUILD_DIR)/synth.md5: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(THREADS))

# A derivative takes release 1.0's netlist, named by NETLIST_FROM.
ifeq ($(NETLIST_FROM),)
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.md5
	$(SYNTHESIS) $(BUILD_DIR) $(DESIGN) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@$(SYNTHESIS_NOTES) $(BUILD_DIR)/synth.log || true
else
$(BUILD_DIR)/synth.v: $(NETLIST_FROM)
	@mkdir -p $(@D)
	cmp -s $< $@ || cp $< $@
endif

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
	$(call stamp,$(PLACE_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(PLACE_DENSITY))

# Each stage's DEF and netlist are written by the same session as its
# database, so they are targets of that recipe: an empty rule of their
# own leaves make with their old dates, and the GDS stale.
$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def &: $(BUILD_DIR)/place.md5
	$(LAYOUT) flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/place.log; exit 1; }
	@cat $(BUILD_DIR)/place_reports/summary.rpt

# The tree is built in a session with the SS views alone; hold repair
# follows in a second session that holds every corner and mode.
$(BUILD_DIR)/cts.md5: $(BUILD_DIR)/place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(CTS_MACRO_HOP) $(CTS_MACRO_BRANCH))

$(BUILD_DIR)/cts_tree.odb: $(BUILD_DIR)/cts.md5
	$(LAYOUT) flow/cts.tcl > $(BUILD_DIR)/cts.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/cts.log; exit 1; }
	@grep -h "^cts:\|^clock tree:" $(BUILD_DIR)/cts.log

$(BUILD_DIR)/cts_hold.md5: $(BUILD_DIR)/cts_tree.odb FORCE
	$(call stamp,$(HOLD_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts_hold.md5
	$(LAYOUT) flow/cts_hold.tcl > $(BUILD_DIR)/cts_hold.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/cts_hold.log; exit 1; }
	@grep -h "^cts:\|^timing:\|^named" $(BUILD_DIR)/cts_hold.log

$(BUILD_DIR)/route.md5: $(BUILD_DIR)/cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.md5
	$(LAYOUT) flow/route.tcl > $(BUILD_DIR)/route.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/route.log; exit 1; }
	@grep -h "^route:" $(BUILD_DIR)/route.log
	@cat $(BUILD_DIR)/route_reports/summary.rpt

$(BUILD_DIR)/eco.md5: $(BUILD_DIR)/route.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(LAYOUT_VERSION) $(THREADS) $(ECO_HOLD_MARGIN)$(if $(SIGNOFF_ECO), eco))

# SRAM Liberty views for sign-off without the kit's power figures, so
# that each macro draws only the power that the configuration adds.
MACRO_MASTERS = fakeram7_256x256 fakeregfile_64x64
MACRO_VIEWS   = $(foreach master,$(MACRO_MASTERS),$(BUILD_DIR)/macros/$(master).lib)

macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: flow/macro_views.py
	python3 flow/macro_views.py $(BUILD_DIR)/macros \
	    $(foreach master,$(MACRO_MASTERS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(master).lib)

# SIGNOFF_ECO names a layout whose ECO stage writes eco.odb, on which a
# last round repairs what sign-off's own extraction shows at SS.
ECO_OUTPUT = $(if $(SIGNOFF_ECO),eco,final)

# Releases 1.2 and 1.3 take their final databases from the stages of
# mk/eco1.mk and mk/eco2.mk.
ifeq ($(filter $(LEVEL),$(ECO1) $(ECO2)),)
$(BUILD_DIR)/$(ECO_OUTPUT).odb $(BUILD_DIR)/$(ECO_OUTPUT).def $(BUILD_DIR)/$(ECO_OUTPUT).v &: $(BUILD_DIR)/eco.md5
	ECO_OUTPUT=$(ECO_OUTPUT) $(LAYOUT) flow/eco.tcl > $(BUILD_DIR)/eco.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/eco.log; exit 1; }
	@grep -h "^eco:\|^timing:" $(BUILD_DIR)/eco.log

ifneq ($(SIGNOFF_ECO),)
# Sign-off extracts the ECO stage's layout through a copy of the
# configuration that names its DEF.
ECO_SPEF_OUT    = $(BUILD_DIR)/eco_parasitics
ECO_SPEF_CONFIG = $(BUILD_DIR)/eco_config/$(LEVEL).toml
ECO_SPEF        = $(ECO_SPEF_OUT)/parasitics/SS.spef

$(ECO_SPEF): $(BUILD_DIR)/eco.def $(BUILD_DIR)/synth.v $(MACRO_VIEWS) $(wildcard signoff/*.toml) $(SDC_FILES)
	@mkdir -p $(dir $(ECO_SPEF_CONFIG))
	sed 's#^def *=.*#def = "$(BUILD_DIR)/eco.def"#' $(CONFIG) > $(ECO_SPEF_CONFIG)
	grep -q '^def = "$(BUILD_DIR)/eco\.def"' $(ECO_SPEF_CONFIG)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(ECO_SPEF_CONFIG) --only parasitics --out $(ECO_SPEF_OUT)

$(BUILD_DIR)/eco_signoff.md5: $(ECO_SPEF) FORCE
	$(call stamp,$(BUILD_DIR)/eco.odb $(ECO_SPEF) flow/eco_signoff.tcl flow/eco_edits.tcl flow/timing.tcl flow/common.tcl \
	             $(LAYOUT_HOOKS) flow/platform.tcl $(SDC_FILES),$(LAYOUT_VERSION) $(THREADS))

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v &: $(BUILD_DIR)/eco_signoff.md5
	SIGNOFF_SPEF=$(ECO_SPEF) $(LAYOUT) flow/eco_signoff.tcl > $(BUILD_DIR)/eco_signoff.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/eco_signoff.log; exit 1; }
	@grep -h "^eco_signoff:" $(BUILD_DIR)/eco_signoff.log
endif
endif

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------
# Each view is written in a session of its own, and Liberty in one
# session a corner, so that no corner's figures leak into another's.

VIEWS_DIR = $(BUILD_DIR)/views
CORNERS   = SS TT FF
GDS       = $(BUILD_DIR)/final.gds
SPEFS     = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
LIBERTIES = $(foreach corner,$(CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
MODE_SDCS = $(foreach mode,func shift capture,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

gds:     $(GDS)
lef:     $(VIEWS_DIR)/$(DESIGN).lef
liberty: $(LIBERTIES)
sdc:     $(MODE_SDCS)
pins:    $(VIEWS_DIR)/$(DESIGN).pins
netlist: $(VIEWS_DIR)/$(DESIGN).v
spef:    $(SPEFS)
views:   $(VIEWS_DIR)/$(DESIGN).gds lef liberty sdc pins netlist spef manifest

$(GDS): $(BUILD_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(DESIGN) $(BUILD_DIR)/final.def $@

$(VIEWS_DIR)/$(DESIGN).lef: $(BUILD_DIR)/final.odb flow/views.tcl $(LAYOUT_HOOKS)
	VIEW=lef $(LAYOUT) flow/views.tcl > $(BUILD_DIR)/views_lef.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/views_lef.log; exit 1; }

$(MODE_SDCS) &: $(BUILD_DIR)/final.odb flow/views.tcl $(LAYOUT_HOOKS) $(SDC_FILES)
	VIEW=sdc $(LAYOUT) flow/views.tcl > $(BUILD_DIR)/views_sdc.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/views_sdc.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_func_undriven.sdc: $(VIEWS_DIR)/$(DESIGN)_func.sdc
	grep -v "^set_driving_cell" $< > $@

# The SPEF views are sign-off's own extraction of the routed layout, taken
# from a run of its parasitics check alone.
SPEF_OUT = $(BUILD_DIR)/signoff_parasitics

$(SPEFS) &: $(BUILD_DIR)/final.def $(BUILD_DIR)/synth.v $(GDS) $(MACRO_VIEWS) $(wildcard signoff/*.toml) $(SDC_FILES)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(CONFIG) --only parasitics --out $(SPEF_OUT)
	@mkdir -p $(VIEWS_DIR)
	for corner in $(CORNERS); do \
	    cp $(SPEF_OUT)/parasitics/$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef; \
	done

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/$(DESIGN)_func_undriven.sdc
	VIEW=liberty CORNER=$* $(LAYOUT) flow/views.tcl > $(BUILD_DIR)/views_liberty_$*.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/views_liberty_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).pins: $(BUILD_DIR)/final.odb flow/views.tcl $(LAYOUT_HOOKS)
	VIEW=pins $(LAYOUT) flow/views.tcl > $(BUILD_DIR)/views_pins.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/views_pins.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------
# The LEF, each Liberty model and the pin table must carry exactly the
# netlist's ports with their directions, and the supplies. Every case
# under tests/cases/views_*.sed edits copies of the views, and the check
# must fail on each.

VIEW_FILES   = $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).pins $(LIBERTIES)
check_views  = python3 scripts/check_views.py --top $(DESIGN) --netlist $(1)/$(DESIGN).v --lef $(1)/$(DESIGN).lef \
               --pins $(1)/$(DESIGN).pins --liberty $(foreach corner,$(CORNERS),$(1)/$(DESIGN)_$(corner).lib)

check-views: $(VIEW_FILES)
	$(call check_views,$(VIEWS_DIR))

check-views-cases: $(VIEW_FILES)
	@for case in tests/cases/views_*.sed; do \
	    folder=$(BUILD_DIR)/view_cases/$$(basename $$case .sed); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    for file in $(VIEW_FILES); do sed -f $$case $$file > $$folder/$$(basename $$file); done; \
	    if [ "$$(cat $(VIEW_FILES) | md5sum)" = "$$(cd $$folder && cat $(notdir $(VIEW_FILES)) | md5sum)" ]; then \
	        echo "check-views-cases: fail, $$case changes nothing"; exit 1; \
	    fi; \
	    if $(call check_views,$$folder) > $$folder/check.log 2>&1; then \
	        echo "check-views-cases: fail, the check passed on $$case"; exit 1; \
	    fi; \
	    echo "expected failure: $$case"; grep "^check_views: .*\(missing\|is \|fail\)" $$folder/check.log | head -2; \
	done

# Checksums of every view and the commit they were built from
manifest: $(VIEWS_DIR)/MANIFEST

$(VIEWS_DIR)/MANIFEST: $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_FILES) $(SPEFS) $(MODE_SDCS)
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  cd $(@D) && md5sum $(DESIGN).gds $(notdir $(VIEW_FILES) $(SPEFS) $(MODE_SDCS)); } > $@.new
	mv $@.new $@
	@cat $@

# Feed points of the supplies under the bump pads. The committed
# signoff/power_sources.toml was made by this target, and
# signoff/power_sources_compact.toml by compact-bumps; make them again and
# commit them when the outline or the top straps move.
bumps: $(BUILD_DIR)/power_sources.toml

$(BUILD_DIR)/power_sources.toml: $(BUILD_DIR)/final.odb flow/bumps.tcl
	$(LAYOUT) flow/bumps.tcl > $(BUILD_DIR)/bumps.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/bumps.log; exit 1; }
	@grep -h "^bumps:" $(BUILD_DIR)/bumps.log

# Static drop alone, between layouts.
IR_OUT = build/signoff/$(LEVEL).ir

signoff-ir: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --only power,ir --out $(IR_OUT)

# The picture in doc/ is committed; it is made again only on request.
PICTURE ?= doc/layout.png
PICTURE_MARKS ?=
PICTURE_USED  ?=

picture: $(GDS) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(GDS) $(PICTURE) 640 $(PICTURE_MARKS) $(PICTURE_USED)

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

# The routed database against the flow's exit checks. Every case under
# tests/cases/route_* breaks one check, so the script must fail on each,
# and with a failed check, not a crash of the case.
check-route: $(BUILD_DIR)/final.odb
	$(LAYOUT) scripts/check_route.tcl > $(BUILD_DIR)/check_route.log 2>&1; status=$$?; \
	    grep "^check:" $(BUILD_DIR)/check_route.log; exit $$status

check-route-cases: $(BUILD_DIR)/final.odb
	@for case in tests/cases/route_*.tcl; do \
	    if CHECK_CASE=$$case $(LAYOUT) scripts/check_route.tcl > $(BUILD_DIR)/check_case.log 2>&1; then \
	        echo "FAIL: the route check passed on $$case"; exit 1; \
	    elif ! grep -q "^check: fail" $(BUILD_DIR)/check_case.log; then \
	        echo "FAIL: no check failed on $$case"; tail -5 $(BUILD_DIR)/check_case.log; exit 1; \
	    else \
	        echo "expected failure: $$case"; grep "^check: fail" $(BUILD_DIR)/check_case.log | head -3; \
	    fi; \
	done

signoff-early: $(BUILD_DIR)/place.def $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --early $(BUILD_DIR)/place.def

# CI routes at any slack, so that the route check judges the routed
# layout and tb/pending decides which misses may stand. Release 1.0 and
# the compact derivative run their flows side by side with the bench,
# synthesis and proof of releases 1.2 and 1.3, and release 1.2's checks
# follow on release 1.0's database.
test: $(MACRO_VIEWS)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage
	$(MAKE) latency-checks
	$(MAKE) synth
	$(MAKE) -j4 --output-sync=recurse flow-checks compact-flow-checks eco1-early-checks eco2-checks COMPACT_SIGNOFF_ECO=
	$(MAKE) eco1-layout-checks

placed-checks: $(MACRO_VIEWS)
	$(MAKE) place
	$(MAKE) signoff-early check-floorplan check-floorplan-cases scan-shift

flow-checks: placed-checks
	ROUTE_WNS_LIMIT=-1000000 $(MAKE) eco
	$(MAKE) check-route check-route-cases
	$(MAKE) equivalence

compact-placed-checks: synth
	$(MAKE) $(COMPACT_VARS) placed-checks
	$(MAKE) $(COMPACT_VARS) EQUIVALENCE_DB=$(COMPACT_DIR)/place.odb equivalence

# The whole sign-off of the routed block, then the project's own
# measurements and checks on the same databases. A release is made with
# SIGNOFF_FLAGS=--release.
signoff: gds $(MACRO_VIEWS)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(CONFIG)
	$(MAKE) measure dft-checks latency-checks equivalence views check-views check-views-cases

# ----------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------
# replay_egress_compact is release 1.0's netlist on a smaller die. Every
# target of this file runs for it as compact-TARGET, in its own build
# folder and with its own floorplan settings and sign-off configuration.

COMPACT          = replay_egress_compact
COMPACT_DIR     ?= build/$(COMPACT)
COMPACT_SETTINGS ?= flow/compact/floorplan_settings.tcl
COMPACT_DENSITY  ?= 0.60
COMPACT_MACRO_HOP ?= 60

# The ingress crossing's read clocks stand 100 um from every core leaf,
# so they take a branch of their own from the core tree's first buffer,
# which brought the core tree within its limits in run C26.
COMPACT_MACRO_BRANCH ?= u_ingress_fifo

# With that branch the derivative reaches global route 205.8 ps short on
# native receive's CRC paths, which sign-off's extraction reads 35 ps
# better than the flow's. The ECO stage and the last round on sign-off's
# extraction close them (runs C26 and C29), so the route guard stands at
# -250 ps.
COMPACT_ROUTE_LIMIT ?= -250.0

# The last round on sign-off's extraction takes 17 minutes, so CI judges
# the derivative's layout as the ECO stage leaves it.
COMPACT_SIGNOFF_ECO ?= 1

COMPACT_VARS = LEVEL=$(COMPACT) BUILD_DIR=$(COMPACT_DIR) NETLIST_FROM=build/$(DESIGN)/synth.v \
               FLOORPLAN_SETTINGS=$(COMPACT_SETTINGS) PLACE_DENSITY=$(COMPACT_DENSITY) ECO_HOLD_MARGIN=7.0 \
               CTS_MACRO_HOP=$(COMPACT_MACRO_HOP) CTS_MACRO_BRANCH=$(COMPACT_MACRO_BRANCH) \
               ROUTE_WNS_LIMIT=$(COMPACT_ROUTE_LIMIT) SIGNOFF_ECO=$(COMPACT_SIGNOFF_ECO) \
               DFT_DIR=$(COMPACT_DIR)/dft LATENCY_DIR=$(COMPACT_DIR)/latency \
               MEASURE_DIR=$(COMPACT_DIR)/measure MEASURE_DB=$(COMPACT_DIR)/$(MEASURE_STAGE).odb \
               EQUIVALENCE_DIR=$(COMPACT_DIR)/equivalence \
               PICTURE=doc/layout_compact.png

compact-%: synth
	$(MAKE) $(COMPACT_VARS) $*

# ----------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR)
