# Kigoma-MSW build: RTL to GDS, hand-off views and sign-off

SHELL := /bin/bash
PYTHON ?= python3
WINDOW_DEPTH ?= 20
NUM_THREADS ?= 8
export WINDOW_DEPTH NUM_THREADS

.PHONY: all cases bench check-ci signoff clean

all: place

include flow/flow.mk
include formal/model.mk
include eco/eco.mk
include flow/checks.mk

# TEST CASES
cases:
	$(PYTHON) model/make_cases.py

# SIGN-OFF
bench:
	signoff run signoff/kigoma.toml --only lock,design,bench --out build/signoff/bench

clean:
	rm -rf build/kigoma build/signoff build/model
