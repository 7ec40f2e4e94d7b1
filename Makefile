# Kigoma-MSW build: RTL to GDS, hand-off views and sign-off

SHELL := /bin/bash
PYTHON ?= python3
WINDOW_DEPTH ?= 20
NUM_THREADS ?= 8
export WINDOW_DEPTH NUM_THREADS

.PHONY: all cases bench ci clean

all: place

include flow/flow.mk
include formal/model.mk
include eco/eco.mk
include flow/checks.mk
include flow/selftest.mk

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py

# CONTINUOUS INTEGRATION
# Function checks on the sources, then the flow through global placement, the
# early constraint and tap check on that database, and the floorplan check.
ci:
	signoff run signoff/kigoma.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
	$(MAKE) check-global
	signoff run signoff/kigoma.toml --early build/kigoma/3_1_global.odb --out build/signoff/early
	@echo "ci: 3 passed, 0 failed"

# SIGN-OFF
bench:
	signoff run signoff/kigoma.toml --only lock,design,bench --out build/signoff/bench

clean:
	rm -rf build/kigoma build/signoff build/model
