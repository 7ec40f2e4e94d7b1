SHELL := /bin/bash
PYTHON ?= python3
WINDOW_DEPTH ?= 20
NUM_THREADS ?= 8
export WINDOW_DEPTH NUM_THREADS

.PHONY: all cases bench ci signoff signoff-eco clean

all: gds views

include flow/flow.mk
include formal/model.mk
include eco/eco.mk
include eco/eco_stage.mk
include flow/checks.mk
include flow/selftest.mk

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py

# CONTINUOUS INTEGRATION
# Function checks on the sources, then the flow through global placement, the
# early constraint and tap check on that database, the floorplan check, the
# own checks on their bad inputs, and the workload over many draws.
ci:
	signoff run signoff/kigoma.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) check-global
	signoff run signoff/kigoma.toml --early build/kigoma/3_1_global.odb --out build/signoff/early
	$(MAKE) check-selftest
	$(MAKE) bench-draws
	@echo "ci: 5 passed, 0 failed"

# SIGN-OFF
bench:
	signoff run signoff/kigoma.toml --only lock,design,bench --out build/signoff/bench

# ISSUE RATE OVER MANY DRAWS
# The sustained workload over 64 draws of the partner delays, in the base and
# in the ECO revision at thresholds 0, 1 and 7. A short draw fails the run, and
# the target stays open only while signoff/pending lists it.
DRAWS ?= 64
DRAWS_BUILD := build/draws

.PHONY: bench-draws
bench-draws: $(ECO_SOURCE)/cases.txt
	rm -rf $(DRAWS_BUILD)
	mkdir -p $(DRAWS_BUILD)/base $(DRAWS_BUILD)/eco
	-$(PYTHON) scripts/eco_bench.py --sources . --work $(DRAWS_BUILD)/base --tests workload \
	  --plusargs +draws=$(DRAWS) --threads $(ECO_THREADS) > $(DRAWS_BUILD)/base/summary.txt 2>&1
	-$(PYTHON) scripts/eco_bench.py --sources $(ECO_SOURCE) --work $(DRAWS_BUILD)/eco --cases $(ECO_CASES) \
	  --tests workload --plusargs +draws=$(DRAWS) --threads $(ECO_THREADS) > $(DRAWS_BUILD)/eco/summary.txt 2>&1
	set -o pipefail; $(PYTHON) scripts/draws_verdict.py $(DRAWS_BUILD)/base $(DRAWS_BUILD)/eco --draws $(DRAWS) \
	  --pending signoff/pending --key issue_rate_draws | tee $(DRAWS_BUILD)/verdict.txt

# FULL SIGN-OFF
# Both revisions: signoff-base rebuilds the base to GDS and its views, runs
# the sign-off command on it, which records its figures in runs/signoff.csv,
# and beside it the timing reports of the views and the own checks on the
# final layout; signoff-eco then does the same for the ECO revision on the
# base's final database. signoff fails at the end if either failed.
FINAL_CHECKS := check-floorplan check-scan check-reset-x check-vt check-clock check-selftest
SIGNOFF_JOBS ?= 11

.PHONY: signoff-base base-views base-view-reports
base-views: $(call view_files,$(KIGOMA_BUILD))
base-view-reports: $(call view_reports,$(KIGOMA_BUILD))

# make views and make view-reports build both revisions' views; the base's
# alone are base-views and base-view-reports.
views: eco-views
view-reports: eco-view-reports

signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) signoff-eco || status=1; \
	echo "signoff: base $$(tail -n 40 build/signoff_kigoma.log | grep -o 'SIGNOFF [A-Z]*' | tail -n 1)," \
	  "kigoma_eco $$(tail -n 40 build/signoff_kigoma_eco.log 2>/dev/null | grep -o 'SIGNOFF [A-Z]*' | tail -n 1)"; \
	exit $$status

signoff-base:
	$(MAKE) gds base-views
	status=0; \
	signoff run signoff/kigoma.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/kigoma \
	  > build/signoff_kigoma.log 2>&1 & whole=$$!; \
	$(MAKE) base-view-reports || status=1; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) $$check SCAN_DESIGN=build/kigoma/6_final.odb RESET_NETLIST=build/kigoma/6_final.v \
	    VT_DESIGN=build/kigoma/6_final.odb CLOCK_DESIGN=build/kigoma/6_final.odb || status=1; \
	done; \
	wait $$whole || status=1; \
	cat build/signoff_kigoma.log; \
	exit $$status

# ECO SIGN-OFF
# The ECO stage on the base's final database (ECO_BASE) and the ECO
# revision's views, then the frozen clock tree on the ECO database: its
# wiring against the base's and its insertion and skew. Only when both pass
# does the sign-off command run on kigoma_eco, and beside it the views'
# timing reports and the own scan, reset and Vt checks on the ECO database.
# It fails at the end if any of them failed, or if the stage's summary marks
# the change as over the cell limit.
ECO_FINAL_CHECKS := check-scan check-reset-x check-vt
ECO_FINAL := build/kigoma_eco

signoff-eco:
	$(MAKE) eco eco-design eco-views
	$(PYTHON) scripts/clock_wire_check.py --base-db $(ECO_BASE) --eco-db $(ECO_FINAL)/6_final.odb \
	  --openroad $(OPENROAD) --work build/checks/clock_wires_eco
	$(MAKE) check-clock CLOCK_DESIGN=$(ECO_FINAL)/6_final.odb
	status=0; \
	signoff run signoff/kigoma_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/kigoma_eco \
	  > build/signoff_kigoma_eco.log 2>&1 & whole=$$!; \
	$(MAKE) eco-view-reports || status=1; \
	for check in $(ECO_FINAL_CHECKS); do \
	  $(MAKE) $$check SCAN_DESIGN=$(ECO_FINAL)/6_final.odb SCAN_CHAIN_REPORT=$(ECO_FINAL)/reports/scan_chains.txt \
	    RESET_NETLIST=$(ECO_FINAL)/6_final.v VT_DESIGN=$(ECO_FINAL)/6_final.odb || status=1; \
	done; \
	if grep -q "over the limit" $(ECO_FINAL)/reports/eco.txt; then \
	  echo "signoff-eco: $$(grep '^added, moved and resized' $(ECO_FINAL)/reports/eco.txt)"; status=1; \
	fi; \
	wait $$whole || status=1; \
	cat build/signoff_kigoma_eco.log; \
	exit $$status

clean:
	rm -rf build/kigoma build/signoff build/model
