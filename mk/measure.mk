# ----------------------------------------------------------------------
# measure.mk
# Targets that the sign-off command does not measure
# ----------------------------------------------------------------------

ifndef LAYOUT
include tools/tools.mk
endif

DESIGN         ?= replay_egress
LEVEL          ?= $(DESIGN)
BUILD_DIR      ?= build/$(LEVEL)
THREADS        ?= 4
MEASURE_STAGE  ?= place
MEASURE_DB     ?= $(BUILD_DIR)/$(MEASURE_STAGE).odb
MEASURE_SPEF   ?=
MEASURE_DIR    ?= build/measure
SIGNOFF_REPORT ?= build/signoff/$(LEVEL)/report.json

export MEASURE_DB MEASURE_SPEF THREADS

MEASURES = measure-hold measure-vt measure-clocks measure-utilization measure-ir

.PHONY: measure $(MEASURES) measure-cases

# ----------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------
# Each reads what is there and builds nothing, so a missing database
# or report fails the measurement.

measure:
	@failed=""; \
	for target in $(MEASURES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "measure: failed on $(MEASURE_DB):$$failed"; exit 1; fi; \
	echo "measure: every figure of $(MEASURE_DB) is within its limit"

define measure_layout
	@mkdir -p $(MEASURE_DIR)/$(MEASURE_STAGE)
	@$(LAYOUT) scripts/$(1).tcl > $(MEASURE_DIR)/$(MEASURE_STAGE)/$(1).log 2>&1; \
	    status=$$?; cat $(MEASURE_DIR)/$(MEASURE_STAGE)/$(1).log; exit $$status
endef

measure-hold:
	$(call measure_layout,report_hold_cells)

measure-vt:
	$(call measure_layout,report_vt_share)

measure-clocks:
	$(call measure_layout,report_clock_trees)

measure-utilization:
	$(call measure_layout,report_utilization)

measure-ir:
	scripts/report_ir.py $(SIGNOFF_REPORT)

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Each tests/cases/measure_*.tcl edits a copy of MEASURE_DB, and the
# script of its prefix must fail on that copy with a verdict of its own.
# Each measure_ir_*.json must fail report_ir.py, and every script must
# fail on a database or report that does not exist. The clock case
# means something only on a database with clock trees.

CASE_DIR = $(MEASURE_DIR)/cases

measure-cases:
	@mkdir -p $(CASE_DIR); \
	status=0; \
	expect() { \
	    name=$$1; script=$$2; log=$$3; shift 3; \
	    if "$$@" > $$log 2>&1; then \
	        echo "FAIL: $$script passed on $$name"; status=1; \
	    elif grep -Eq "^$$script: (FAIL|ERROR)" $$log; then \
	        echo "expected failure: $$script on $$name"; \
	        grep -E "^[A-Za-z_]+ +[-0-9.]+ .* FAIL|^$$script: ERROR" $$log | sed 's/^/    /'; \
	    else \
	        echo "FAIL: $$script ended without a verdict on $$name (see $$log)"; status=1; \
	    fi; \
	}; \
	for edit in tests/cases/measure_*.tcl; do \
	    name=$$(basename $$edit .tcl); \
	    case $$name in \
	        measure_hold_*)        script=report_hold_cells ;; \
	        measure_vt_*)          script=report_vt_share ;; \
	        measure_clock_*)       script=report_clock_trees ;; \
	        measure_utilization_*) script=report_utilization ;; \
	        *) echo "FAIL: no script for $$edit"; status=1; continue ;; \
	    esac; \
	    if ! CASE_INPUT=$(MEASURE_DB) CASE_SCRIPT=$$edit CASE_OUTPUT=$(CASE_DIR)/$$name.odb \
	            $(LAYOUT) scripts/edit_database.tcl > $(CASE_DIR)/$$name.edit.log 2>&1; then \
	        echo "FAIL: $$edit could not be applied to $(MEASURE_DB) (see $(CASE_DIR)/$$name.edit.log)"; \
	        status=1; continue; \
	    fi; \
	    expect $$name $$script $(CASE_DIR)/$$name.log \
	        env MEASURE_DB=$(CASE_DIR)/$$name.odb $(LAYOUT) scripts/$$script.tcl; \
	done; \
	for report in tests/cases/measure_ir_*.json; do \
	    expect $$(basename $$report .json) report_ir $(CASE_DIR)/$$(basename $$report .json).log \
	        scripts/report_ir.py $$report; \
	done; \
	for script in report_hold_cells report_vt_share report_clock_trees report_utilization; do \
	    expect "a missing database" $$script $(CASE_DIR)/missing_$$script.log \
	        env MEASURE_DB=$(CASE_DIR)/missing.odb $(LAYOUT) scripts/$$script.tcl; \
	done; \
	expect "a missing report" report_ir $(CASE_DIR)/missing_report_ir.log \
	    scripts/report_ir.py $(CASE_DIR)/missing.json; \
	exit $$status
