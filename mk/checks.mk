# ----------------------------------------------------------------------
# checks.mk
# Scan shift, four-state and latency checks with bad inputs
# ----------------------------------------------------------------------

ifndef LAYOUT
include tools/tools.mk
endif
ifndef SIM_RUN
include tools/sim.mk
endif

DESIGN      ?= replay_egress
BUILD_DIR   ?= build/$(DESIGN)
DESIGN_JSON ?= design.json
DFT_DIR     ?= build/dft
SIM_TIMEOUT ?= 1800

PLACED_DB    = $(BUILD_DIR)/place.odb

# Spare scan registers, which lie on no chain
SCAN_SPARES ?=
CHAIN_LIST   = $(BUILD_DIR)/scan_chains.txt
SYNTH_NET    = $(BUILD_DIR)/synth.v
CELL_MODELS  = $(DFT_DIR)/cells.v
MACRO_MODELS = rtl/models/fakeram7_256x256.sv rtl/models/fakeregfile_64x64.sv

ifndef RTL_FILES
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
endif

PLATFORM_VALUE = $(shell echo 'source flow/platform.tcl; puts [join $(1)]' | tclsh)
CELL_LIBERTY   = $(call PLATFORM_VALUE,[lsearch -all -inline $$liberty(SS) */asap7sc7p5t_*])
TAP_MASTER     = $(call PLATFORM_VALUE,$$tap_master)

.PHONY: dft-checks scan-shift scan-shift-cases four-state four-state-rtl four-state-netlist \
        four-state-cases

dft-checks: scan-shift four-state scan-shift-cases four-state-cases

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

$(CELL_MODELS): scripts/liberty_models.py flow/platform.tcl
	@mkdir -p $(@D)
	python3 scripts/liberty_models.py $(CELL_LIBERTY) --empty $(TAP_MASTER) -o $@

# Flow outputs are read as they are and never rebuilt here, so a missing
# one fails the check.
define need
for file in $(1); do \
    [ -s $$file ] || { echo "$@: fail, $$file is missing"; exit 1; }; \
done
endef

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------
# The scan-stitched netlist is written from the placed database, its
# chains are traced against the chain list, and every chain is flushed
# in shift mode. $(1) is a script that edits the database first, or
# nothing, and $(2) the run folder.

define scan_netlist
rm -rf $(2) && mkdir -p $(2) && \
DFT_PLACED_DB=$(PLACED_DB) DFT_CHAIN_LIST=$(CHAIN_LIST) DFT_NETLIST=$(2)/place.v SCAN_CASE=$(1) \
    $(LAYOUT) scripts/write_scan_netlist.tcl > $(2)/netlist.log 2>&1 \
    || { tail -20 $(2)/netlist.log; echo "$@: fail, the netlist was not written"; exit 1; }
endef

define scan_run
{ python3 scripts/scan_chain_table.py $(2)/place.v $(CHAIN_LIST) -o $(2)/scan_chain_table_pkg.sv \
    $(foreach pattern,$(SCAN_SPARES),--spare '$(pattern)') \
  && timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_GATES) $(SIM_LIBRARY) $(CELL_MODELS) $(MACRO_MODELS) \
      $(2)/scan_chain_table_pkg.sv $(2)/place.v tests/scan/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb; \
} > $(2)/check.log 2>&1
endef

scan-shift: $(CELL_MODELS)
	@$(call need,$(PLACED_DB) $(CHAIN_LIST))
	@$(call scan_netlist,,$(DFT_DIR)/scan)
	@start=$$(date +%s); \
	$(call scan_run,,$(DFT_DIR)/scan); status=$$?; \
	grep -E "^scan(_chain_table|-shift):" $(DFT_DIR)/scan/check.log; \
	echo "scan-shift: $$(( $$(date +%s) - start )) s"; \
	grep -q "^scan-shift: pass" $(DFT_DIR)/scan/check.log && [ $$status -eq 0 ] \
	    || { tail -5 $(DFT_DIR)/scan/check.log; echo "scan-shift: fail"; exit 1; }

# Each tests/cases/scan_*.tcl breaks one chain in the database. The
# trace or the flush must then fail with its own verdict, not with an
# error of the run.
scan-shift-cases: $(CELL_MODELS)
	@$(call need,$(PLACED_DB) $(CHAIN_LIST))
	@for case in tests/cases/scan_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    $(call scan_netlist,$$case,$(DFT_DIR)/cases/$$name); \
	    if $(call scan_run,,$(DFT_DIR)/cases/$$name); then \
	        echo "scan-shift-cases: fail, the check passed on $$case"; exit 1; \
	    fi; \
	    if ! grep -qE "^scan(_chain_table|-shift): fail" $(DFT_DIR)/cases/$$name/check.log; then \
	        tail -5 $(DFT_DIR)/cases/$$name/check.log; \
	        echo "scan-shift-cases: fail, $$case did not reach a verdict"; exit 1; \
	    fi; \
	    echo "expected failure: $$case"; \
	    grep -E "^scan_chain_table: chain|^scan(_chain_table|-shift): fail|FAIL$$" $(DFT_DIR)/cases/$$name/check.log | head -4; \
	done

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------
# $(1) is the design's source files and $(2) the run folder.

define four_state_run
mkdir -p $(2); \
start=$$(date +%s); \
timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_GATES) $(SIM_LIBRARY) $(CELL_MODELS) $(MACRO_MODELS) \
    $(1) tests/four_state/four_state_tb.sv $(SIM_TOP) four_state_tb > $(2)/check.log 2>&1; \
status=$$?; \
grep "^four-state:" $(2)/check.log; \
echo "$@: $$(( $$(date +%s) - start )) s"; \
grep -q "^four-state: pass" $(2)/check.log && [ $$status -eq 0 ] \
    || { tail -5 $(2)/check.log; echo "$@: fail"; exit 1; }
endef

four-state: four-state-rtl four-state-netlist

four-state-rtl: $(CELL_MODELS)
	@$(call four_state_run,$(RTL_FILES),$(DFT_DIR)/four_state_rtl)

four-state-netlist: $(CELL_MODELS)
	@$(call need,$(SYNTH_NET))
	@$(call four_state_run,$(SYNTH_NET),$(DFT_DIR)/four_state_netlist)

# Each tests/cases/four_state_rtl_*.sed edits a copy of the RTL and each
# four_state_netlist_*.sed a copy of the synthesized netlist, so that a
# control output stays unknown. The edit must change the copy, and the
# check must fail on it with its own verdict.
define four_state_case
name=$$(basename $$case .sed); folder=$(DFT_DIR)/cases/$$name; \
rm -rf $$folder; mkdir -p $$folder; \
copies=""; \
for file in $(1); do \
    sed -f $$case $$file > $$folder/$$(basename $$file); \
    copies="$$copies $$folder/$$(basename $$file)"; \
done; \
if [ "$$(cat $(1) | md5sum)" = "$$(cat $$copies | md5sum)" ]; then \
    echo "four-state-cases: fail, $$case changes nothing"; exit 1; \
fi; \
if timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_GATES) $(SIM_LIBRARY) $(CELL_MODELS) $(MACRO_MODELS) \
    $$copies tests/four_state/four_state_tb.sv $(SIM_TOP) four_state_tb > $$folder/check.log 2>&1; then \
    echo "four-state-cases: fail, the check passed on $$case"; exit 1; \
fi; \
if ! grep -q "^four-state: fail" $$folder/check.log; then \
    tail -5 $$folder/check.log; \
    echo "four-state-cases: fail, $$case did not reach a verdict"; exit 1; \
fi; \
echo "expected failure: $$case"; \
grep -E "^four-state: .* (unknown|never)" $$folder/check.log | head -3
endef

four-state-cases: $(CELL_MODELS)
	@$(call need,$(SYNTH_NET))
	@for case in tests/cases/four_state_rtl_*.sed; do \
	    $(call four_state_case,$(RTL_FILES)); \
	done
	@for case in tests/cases/four_state_netlist_*.sed; do \
	    $(call four_state_case,$(SYNTH_NET)); \
	done

# ----------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------
# The testbench measures the NAK path and the replay read at internal
# probes of the RTL. $(1) is the design's source files and $(2) the run
# folder.

LATENCY_DIR   ?= build/latency
LATENCY_BENCH  = tb/flit_codes_pkg.sv tests/latency/latency_tb.sv

.PHONY: latency-checks latency latency-cases

latency-checks: latency latency-cases

define latency_run
timeout $(SIM_TIMEOUT) $(SIM_RUN) $(SIM_LIBRARY) $(CELL_MODELS) $(MACRO_MODELS) \
    $(1) $(LATENCY_BENCH) $(SIM_TOP) latency_tb > $(2)/check.log 2>&1
endef

latency: $(CELL_MODELS)
	@rm -rf $(LATENCY_DIR)/rtl && mkdir -p $(LATENCY_DIR)/rtl
	@start=$$(date +%s); \
	$(call latency_run,$(RTL_FILES),$(LATENCY_DIR)/rtl); status=$$?; \
	grep -E "^latency: (nak_to_line_crossing|replay_read|pass|fail)" $(LATENCY_DIR)/rtl/check.log; \
	echo "latency: $$(( $$(date +%s) - start )) s"; \
	grep -q "^latency: pass" $(LATENCY_DIR)/rtl/check.log && [ $$status -eq 0 ] \
	    || { tail -5 $(LATENCY_DIR)/rtl/check.log; echo "latency: fail"; exit 1; }

# Each tests/cases/latency_*.sed adds one register stage to a copy of the
# RTL. The edit must change the copy, and the check must fail on it with
# its own verdict.
latency-cases: $(CELL_MODELS)
	@for case in tests/cases/latency_*.sed; do \
	    name=$$(basename $$case .sed); folder=$(LATENCY_DIR)/cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    copies=""; \
	    for file in $(RTL_FILES); do \
	        sed -f $$case $$file > $$folder/$$(basename $$file); \
	        copies="$$copies $$folder/$$(basename $$file)"; \
	    done; \
	    if [ "$$(cat $(RTL_FILES) | md5sum)" = "$$(cat $$copies | md5sum)" ]; then \
	        echo "latency-cases: fail, $$case changes nothing"; exit 1; \
	    fi; \
	    start=$$(date +%s); \
	    if $(call latency_run,$$copies,$$folder); then \
	        echo "latency-cases: fail, the check passed on $$case"; exit 1; \
	    fi; \
	    if ! grep -q "^latency: fail" $$folder/check.log; then \
	        tail -5 $$folder/check.log; \
	        echo "latency-cases: fail, $$case did not reach a verdict"; exit 1; \
	    fi; \
	    echo "expected failure: $$case ($$(( $$(date +%s) - start )) s)"; \
	    grep -E "^latency: (nak_to_line_crossing|replay_read|fail)" $$folder/check.log | head -4; \
	done
