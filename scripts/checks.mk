# ---------------------------------------------------------------------------
# checks.mk - the project's own checks beside sign-off
# ---------------------------------------------------------------------------

BUILD         ?= build
CHECKS_LAYOUT ?= $(BUILD)/layout
CHECKS_OUT    ?= $(BUILD)/checks
CHECK_THREADS ?= 4

ifndef PNR
include tools/tools.mk
endif

# The checks read the routed layouts as they stand and rebuild nothing.
# Each prints FIGURE lines and ends in PASS or FAIL.
OWN_CHECKS = scan-shift-engine scan-shift-top four-state flat-timing flat-timing-router cell-mix spare-reach \
             mark-to-rate revisit rules-report-engine rules-report-top power-sources \
             one-bank

# Each must fail on its deliberate bad input from tests/cases
OWN_CHECKS_BAD = scan-shift-bad four-state-bad flat-timing-bad cell-mix-bad spare-reach-bad power-sources-bad \
                 one-bank-bad check-floorplan-bad

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# ---------------------------------------------------------------------------
# All checks, each run whatever the others gave
# ---------------------------------------------------------------------------

own-checks:
	@failures=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    echo "own-checks: $$check passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    failures="$$failures $$check"; echo "own-checks: $$check FAILED in $$(($$(date +%s) - start)) s"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || { echo "FAIL own-checks:$$failures"; exit 1; }; \
	echo "PASS own-checks"

own-checks-bad:
	@failures=""; \
	for check in $(OWN_CHECKS_BAD); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check; then \
	    failures="$$failures $$check"; echo "own-checks-bad: $$check passed a bad input"; \
	  else \
	    echo "own-checks-bad: $$check failed on its bad input, as it must"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || { echo "FAIL own-checks-bad:$$failures"; exit 1; }; \
	echo "PASS own-checks-bad"

# ---------------------------------------------------------------------------
# Scan shift through every chain of the routed netlists
# ---------------------------------------------------------------------------

scan-shift-engine:
	LAYOUT=$(CHECKS_LAYOUT) CHECKS=$(CHECKS_OUT) scripts/scan_shift/run.sh txs_engine

scan-shift-top:
	LAYOUT=$(CHECKS_LAYOUT) CHECKS=$(CHECKS_OUT) scripts/scan_shift/run.sh txs_top

scan-shift-bad:
	LAYOUT=$(CHECKS_LAYOUT) CHECKS=$(CHECKS_OUT) scripts/scan_shift/run.sh txs_engine --bad

# ---------------------------------------------------------------------------
# Control outputs of the top RTL after reset, in four states
# ---------------------------------------------------------------------------

four-state:
	CHECKS=$(CHECKS_OUT) tools/four_state.sh

four-state-bad:
	CHECKS=$(CHECKS_OUT) tools/four_state.sh --bad

# ---------------------------------------------------------------------------
# Flat timing and skew, one session a mode and corner
# ---------------------------------------------------------------------------

FLAT_RUNS = func-slow func-fast shift-slow shift-fast

# The check of record reads sign-off's extraction of each level, which
# exists once both levels' sign-off runs are done. Sign-off extracts once
# and writes the same parasitics for every corner. FLAT_EXTRACTION=router
# reads the router's SPEF instead, as flat-timing-router does.
FLAT_EXTRACTION  ?= signoff
FLAT_SIGNOFF     ?= $(BUILD)/signoff
FLAT_SPEF_signoff = $(FLAT_SIGNOFF)/$(1)/parasitics/SS.spef
FLAT_SPEF_router  = $(CHECKS_LAYOUT)/$(1)/final.spef
FLAT_TOP_SPEF    ?= $(call FLAT_SPEF_$(FLAT_EXTRACTION),txs_top)
FLAT_ENGINE_SPEF ?= $(call FLAT_SPEF_$(FLAT_EXTRACTION),txs_engine)
FLAT_OUT          = $(CHECKS_OUT)/flat_timing/$(FLAT_EXTRACTION)
FLAT_ENVIRONMENT  = FLAT_LAYOUT=$(CHECKS_LAYOUT) FLAT_EXTRACTION=$(FLAT_EXTRACTION) \
                    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF)

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-router:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_EXTRACTION=router

flat-timing-%:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) $(FLAT_ENVIRONMENT) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	  || status=$$?; \
	grep -E '^(FIGURE|FAIL|PASS)' $(FLAT_OUT)/$*.log || tail -5 $(FLAT_OUT)/$*.log; \
	exit $$status

# The bad input must fail on the late clock's skew. A run that fails for
# any other reason, a missing SPEF among them, shows as a pass.
flat-timing-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func-slow \
	  FLAT_EXTRA=tests/cases/flat_timing_late_clock.tcl CHECKS_OUT=$(CHECKS_OUT)/bad \
	  && status=0 || status=$$?; \
	grep -q '^FAIL flat_timing: .* skew ' $(CHECKS_OUT)/bad/flat_timing/$(FLAT_EXTRACTION)/func-slow.log \
	  || { echo "flat-timing-bad: no skew failure"; exit 0; }; \
	[ $$status -ne 0 ] || exit 0; echo "FAIL flat-timing: the late clock found"; exit 1

# Worst paths for reading, as flat-paths-MODE-CORNER-min or -max
flat-paths-%:
	@mkdir -p $(CHECKS_OUT)/flat_paths/$(FLAT_EXTRACTION)
	SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_PATH_DELAY=$(word 3,$(subst -, ,$*)) $(FLAT_ENVIRONMENT) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/flat_paths.tcl > $(CHECKS_OUT)/flat_paths/$(FLAT_EXTRACTION)/$*.log 2>&1
	@grep -E '^(FIGURE|FAIL|PASS)' $(CHECKS_OUT)/flat_paths/$(FLAT_EXTRACTION)/$*.log

# ---------------------------------------------------------------------------
# Threshold-voltage mix, instances and macros of the final layouts
# ---------------------------------------------------------------------------

cell-mix:
	python3 scripts/cell_mix.py --levels $(CHECKS_LAYOUT)/txs_top/final.def $(CHECKS_LAYOUT)/txs_engine/final.def

cell-mix-bad:
	python3 scripts/cell_mix.py --levels tests/cases/cell_mix_slvt.def tests/cases/cell_mix_slvt.def

# ---------------------------------------------------------------------------
# Spare groups within reach of every register
# ---------------------------------------------------------------------------

spare-reach:
	python3 scripts/spare_table.py txs_engine $(CHECKS_LAYOUT)/txs_engine/final.def
	python3 scripts/spare_table.py txs_top $(CHECKS_LAYOUT)/txs_top/final.def

# The engine's final DEF with its spares taken out. The target fails only
# when the check fails for want of a group, so a bad input that passes, or
# fails for another reason, shows as a pass.
spare-reach-bad:
	@mkdir -p $(CHECKS_OUT)/spare_bad
	sed '/^ *- spare_/d' $(CHECKS_LAYOUT)/txs_engine/final.def > $(CHECKS_OUT)/spare_bad/final.def
	python3 scripts/spare_table.py txs_engine $(CHECKS_OUT)/spare_bad/final.def > $(CHECKS_OUT)/spare_bad/check.log \
	  && status=0 || status=$$?; cat $(CHECKS_OUT)/spare_bad/check.log; \
	  grep -q '^FAIL spare_reach txs_engine: no complete spare group' $(CHECKS_OUT)/spare_bad/check.log || exit 0; \
	  [ $$status -ne 0 ] || exit 0; exit 1

# ---------------------------------------------------------------------------
# Floorplan check on a bad top
# ---------------------------------------------------------------------------

# The top's final DEF with release 1.0's outline, one grant register west
# of the engine row, one pin moved along its edge and one chained register
# named as a spare, and its scan order less one register. The target fails
# only when the check fails on all six of these, so a bad input that
# passes, or fails for another reason, shows as a pass.
FLOORPLAN_BAD = $(CHECKS_OUT)/floorplan_bad

check-floorplan-bad:
	@mkdir -p $(FLOORPLAN_BAD)
	sed -f tests/cases/floorplan_moved.sed $(CHECKS_LAYOUT)/txs_top/final.def > $(FLOORPLAN_BAD)/final.def
	sed -f tests/cases/scan_order_dropped.sed $(CHECKS_LAYOUT)/txs_top/scan_chains.txt > $(FLOORPLAN_BAD)/scan_chains.txt
	LEVEL=txs_top DEF=$(FLOORPLAN_BAD)/final.def SCAN_ORDER=$(FLOORPLAN_BAD)/scan_chains.txt \
	  ENGINE_LEF=$(CHECKS_LAYOUT)/txs_engine/txs_engine.lef \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/check.log 2>&1 \
	  && status=0 || status=$$?; grep -E '^(FAIL|txs_top:)' $(FLOORPLAN_BAD)/check.log || true; \
	  for verdict in outline/height outline/die_slot east_strip/grant_loop pins/table scan/spares_off scan/order_file; do \
	    grep -q "^FAIL  $$verdict " $(FLOORPLAN_BAD)/check.log || { echo "check-floorplan-bad: $$verdict did not fail"; exit 0; }; \
	  done; \
	  [ $$status -ne 0 ] || exit 0; echo "FAIL check-floorplan: the six faults found"; exit 1

# ---------------------------------------------------------------------------
# Bump feed points in the top's configuration
# ---------------------------------------------------------------------------

# The configuration holds a copy of the points that the top's floorplan
# writes, which must follow any change of the outline or the bumps.
power-sources:
	python3 scripts/check_sources.py signoff/txs_top.toml $(CHECKS_LAYOUT)/txs_top/reports/power_sources.toml

power-sources-bad:
	python3 scripts/check_sources.py signoff/txs_top.toml tests/cases/power_sources_moved.toml

# ---------------------------------------------------------------------------
# Bounds of the rate lanes, and the product rules of each level
# ---------------------------------------------------------------------------

mark-to-rate:
	tests/mark_to_rate/run.sh

revisit:
	tests/revisit/run.sh

rules-report-engine rules-report-top: rules-report-%:
	@mkdir -p $(CHECKS_OUT)/rules
	@status=0; \
	LEVEL=txs_$* RULES_DB=$(CHECKS_LAYOUT)/txs_$*/6_final.odb RULES_REPORT=$(CHECKS_OUT)/rules/txs_$*.rpt \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/rules_report.tcl > $(CHECKS_OUT)/rules/txs_$*.log 2>&1 \
	  || status=$$?; \
	cat $(CHECKS_OUT)/rules/txs_$*.rpt 2>/dev/null || tail -5 $(CHECKS_OUT)/rules/txs_$*.log; \
	exit $$status

# ---------------------------------------------------------------------------
# Enqueue rate into one backlog bank, in the bench's cases run
# ---------------------------------------------------------------------------

one-bank:
	CHECKS=$(CHECKS_OUT) scripts/one_bank.sh

# The bad input is judged at 700 a kcycle, a bound that the design meets, so
# that only the halved enqueue rate can fail it.
one-bank-bad:
	CHECKS=$(CHECKS_OUT) scripts/one_bank.sh --bound 700 --bad
