# ----------------------------------------------------------------------
# eco2_checks.mk
# Checks of release 1.3's spares and netlist
# ----------------------------------------------------------------------

.PHONY: spares-map-cases scan-spare-case compare-netlists compare-netlists-cases

# ----------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------
# SPARES_MAP names the spare map of the mapping stage, which make spares
# then checks with the database. Each tests/cases/spares_map_*.tcl adds
# a row of its own with the report's map_row, after the rows of
# SPARES_MAP if it is set, and uses a spare of the line transmit region,
# away from the change, so that one rule of a used spare breaks. The
# cases are spares_*.tcl as well, so spares-cases runs them without a
# map, where they must fail too.

SPARES_MAP ?=
export SPARES_MAP

spares-map-cases:
	@mkdir -p $(SPARES_DIR)
	@for case in tests/cases/spares_map_*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    if MEASURE_DB=$(SPARES_DB) SPARES_CASE=$$case $(LAYOUT) scripts/report_spares.tcl > $(SPARES_DIR)/$$name.log 2>&1; then \
	        echo "spares-map-cases: fail, the report passed on $$case"; exit 1; \
	    fi; \
	    grep -q "^report_spares: FAIL" $(SPARES_DIR)/$$name.log \
	        || { tail -5 $(SPARES_DIR)/$$name.log; echo "spares-map-cases: fail, $$case did not reach a verdict"; exit 1; }; \
	    echo "expected failure: $$case"; grep "^report_spares: fail" $(SPARES_DIR)/$$name.log | head -2; \
	done

# ----------------------------------------------------------------------
# Spare flop on a chain
# ----------------------------------------------------------------------
# scan-shift-cases runs the same case, but takes any verdict. Here the
# trace must name the spare, so SCAN_SPARES must match it, as
# 'spare_*' does in release 1.2's settings.

SCAN_SPARE_CASE = tests/cases/scan_spare_on_chain.tcl
SCAN_SPARE_DIR  = $(DFT_DIR)/cases/scan_spare_on_chain

scan-spare-case: $(CELL_MODELS)
	@$(call need,$(PLACED_DB) $(CHAIN_LIST))
	@[ -n "$(SCAN_SPARES)" ] || { echo "scan-spare-case: fail, SCAN_SPARES names no spare"; exit 1; }
	@$(call scan_netlist,$(SCAN_SPARE_CASE),$(SCAN_SPARE_DIR))
	@if $(call scan_run,,$(SCAN_SPARE_DIR)); then \
	    echo "scan-spare-case: fail, the check passed on $(SCAN_SPARE_CASE)"; exit 1; \
	fi; \
	grep -E "^scan_chain_table: spare register .* is traced on chain" $(SCAN_SPARE_DIR)/check.log \
	    || { tail -5 $(SCAN_SPARE_DIR)/check.log; echo "scan-spare-case: fail, the spare rule did not fail"; exit 1; }; \
	echo "expected failure: $(SCAN_SPARE_CASE)"

# ----------------------------------------------------------------------
# Netlist comparison
# ----------------------------------------------------------------------
# Release 1.2's final netlist against release 1.3's, with the spare map
# of the change. Each word of COMPARE_MOVED is a moved pin as
# INSTANCE/PIN, with $$ for $, or a file of such pins, one a line, or
# the change's port table, whose pin rows are the moved pins.

COMPARE_OLD   ?= build/$(DESIGN)_eco1/final.v
COMPARE_NEW   ?= build/$(DESIGN)_eco2/final.v
COMPARE_MAP   ?= $(dir $(COMPARE_NEW))spare_map.txt
COMPARE_MOVED ?= eco/block_revision.ports
COMPARE_DIR   ?= $(dir $(COMPARE_NEW))compare

COMPARE_ARGUMENTS = --map $(COMPARE_MAP) --cells $(CELL_MODELS) \
    $(foreach item,$(COMPARE_MOVED),$(if $(wildcard $(item)),--moved-file,--moved) '$(item)')

compare-netlists: $(CELL_MODELS)
	@$(call need,$(COMPARE_OLD) $(COMPARE_NEW) $(COMPARE_MAP))
	@mkdir -p $(COMPARE_DIR)
	@python3 scripts/compare_netlists.py $(COMPARE_OLD) $(COMPARE_NEW) $(COMPARE_ARGUMENTS) \
	    > $(COMPARE_DIR)/compare.log 2>&1; status=$$?; \
	    cat $(COMPARE_DIR)/compare.log; exit $$status

# Each tests/cases/compare_*.sed edits a copy of COMPARE_NEW, and each
# compare_*.py writes one as python3 CASE COMPARE_NEW COPY, so that the
# copy differs outside the change. The copy must differ from
# COMPARE_NEW, and the comparison must fail on it with its own verdict.
compare-netlists-cases: $(CELL_MODELS)
	@$(call need,$(COMPARE_OLD) $(COMPARE_NEW) $(COMPARE_MAP))
	@for case in tests/cases/compare_*.sed tests/cases/compare_*.py; do \
	    name=$$(basename $${case%.*}); folder=$(COMPARE_DIR)/cases/$$name; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    if [ "$${case##*.}" = sed ]; then \
	        sed -f $$case $(COMPARE_NEW) > $$folder/new.v; \
	    else \
	        python3 $$case $(COMPARE_NEW) $$folder/new.v; \
	    fi || { echo "compare-netlists-cases: fail, $$case wrote no copy"; exit 1; }; \
	    if cmp -s $(COMPARE_NEW) $$folder/new.v; then \
	        echo "compare-netlists-cases: fail, $$case changes nothing"; exit 1; \
	    fi; \
	    if python3 scripts/compare_netlists.py $(COMPARE_OLD) $$folder/new.v $(COMPARE_ARGUMENTS) \
	        > $$folder/compare.log 2>&1; then \
	        echo "compare-netlists-cases: fail, the comparison passed on $$case"; exit 1; \
	    fi; \
	    if ! grep -q "^compare_netlists: FAIL" $$folder/compare.log; then \
	        tail -5 $$folder/compare.log; \
	        echo "compare-netlists-cases: fail, $$case did not reach a verdict"; exit 1; \
	    fi; \
	    echo "expected failure: $$case"; \
	    grep -E "^compare_netlists: (fail|ERROR)" $$folder/compare.log | head -3; \
	done
