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
# early constraint and tap check on that database, the floorplan check, and
# the own checks on their bad inputs.
ci:
	signoff run signoff/kigoma.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) check-global
	signoff run signoff/kigoma.toml --early build/kigoma/3_1_global.odb --out build/signoff/early
	$(MAKE) check-selftest
	@echo "ci: 4 passed, 0 failed"

# SIGN-OFF
bench:
	signoff run signoff/kigoma.toml --only lock,design,bench --out build/signoff/bench

# FULL SIGN-OFF
# Rebuilds to GDS and the hand-off views, then runs the sign-off command,
# which records its figures in runs/signoff.csv, and beside it the timing
# reports of the views and the project's own checks on the final layout. It fails at the end if any of them failed.
FINAL_CHECKS := check-floorplan check-scan check-reset-x check-vt check-clock check-selftest
SIGNOFF_JOBS ?= 11

signoff:
	$(MAKE) gds views
	status=0; \
	signoff run signoff/kigoma.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/kigoma \
	  > build/signoff_kigoma.log 2>&1 & whole=$$!; \
	$(MAKE) view-reports || status=1; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) $$check SCAN_DESIGN=build/kigoma/6_final.odb RESET_NETLIST=build/kigoma/6_final.v \
	    VT_DESIGN=build/kigoma/6_final.odb CLOCK_DESIGN=build/kigoma/6_final.odb || status=1; \
	done; \
	wait $$whole || status=1; \
	cat build/signoff_kigoma.log; \
	exit $$status

# ECO SIGN-OFF
# The ECO stage on the base's final database (ECO_BASE), then the sign-off
# command on kigoma_eco and beside it the own scan, reset, Vt and clock
# checks on the ECO database. It fails at the end if any of them failed.
ECO_FINAL_CHECKS := check-scan check-reset-x check-vt check-clock
ECO_FINAL := build/kigoma_eco

signoff-eco:
	$(MAKE) eco eco-design
	status=0; \
	signoff run signoff/kigoma_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/kigoma_eco \
	  > build/signoff_kigoma_eco.log 2>&1 & whole=$$!; \
	for check in $(ECO_FINAL_CHECKS); do \
	  $(MAKE) $$check SCAN_DESIGN=$(ECO_FINAL)/6_final.odb SCAN_CHAIN_REPORT=$(ECO_FINAL)/reports/scan_chains.txt \
	    RESET_NETLIST=$(ECO_FINAL)/6_final.v VT_DESIGN=$(ECO_FINAL)/6_final.odb CLOCK_DESIGN=$(ECO_FINAL)/6_final.odb || status=1; \
	done; \
	wait $$whole || status=1; \
	cat build/signoff_kigoma_eco.log; \
	exit $$status

clean:
	rm -rf build/kigoma build/signoff build/model
