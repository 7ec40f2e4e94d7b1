# PROJECT CHECKS
PYTHON ?= python3
CHECKS_BUILD := build/checks
SCAN_DESIGN ?= build/kigoma/3_place.odb
SCAN_CHAIN_REPORT ?= build/kigoma/reports/scan_chains.txt
RESET_NETLIST ?= build/kigoma/1_synth.v
VT_DESIGN ?= build/kigoma/3_place.odb

CLOCK_DESIGN ?= build/kigoma/6_final.odb

.PHONY: check-scan check-reset-x check-vt check-clock

# SCAN SHIFT
check-scan: $(SCAN_DESIGN) $(SCAN_CHAIN_REPORT)
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_DESIGN) --chains $(SCAN_CHAIN_REPORT) \
	  --work $(CHECKS_BUILD)/scan_shift

# FOUR-STATE RESET
check-reset-x: $(RESET_NETLIST)
	$(PYTHON) scripts/reset_x_sim.py $(RESET_NETLIST) --work $(CHECKS_BUILD)/reset_x

# THRESHOLD VOLTAGE SHARE
check-vt: $(VT_DESIGN)
	$(PYTHON) scripts/vt_share.py $(VT_DESIGN)

# CLOCK INSERTION AND SKEW
check-clock: $(CLOCK_DESIGN)
	$(PYTHON) scripts/clock_check.py $(CLOCK_DESIGN) --work $(CHECKS_BUILD)/clock
