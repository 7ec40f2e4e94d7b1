# CHECK SELF-TEST
PYTHON ?= python3
SELFTEST_BUILD ?= build/selftest
SELFTEST_INPUTS := tests/checks
SELFTEST_EXPECT := bash $(SELFTEST_INPUTS)/expect.sh
SELFTEST_CLOCK := $(SELFTEST_INPUTS)/clock

.PHONY: check-selftest selftest-vt selftest-reset-x selftest-scan selftest-floorplan selftest-clock selftest-bump \
  selftest-eco-route selftest-draws selftest-view-report selftest-clock-wires

check-selftest: selftest-vt selftest-reset-x selftest-scan selftest-floorplan selftest-clock selftest-bump \
  selftest-eco-route selftest-draws selftest-view-report selftest-clock-wires
	@echo "check-selftest: every check failed on its bad input and passed on its good one"

# THRESHOLD VOLTAGE SHARE
SELFTEST_VT_GOOD ?= $(SELFTEST_INPUTS)/vt_share_good.v
SELFTEST_VT_BAD ?= $(SELFTEST_INPUTS)/vt_share_bad.v

selftest-vt:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/vt_good.log "SLVT share 32.0% of 25 cells" \
	  $(PYTHON) scripts/vt_share.py $(SELFTEST_VT_GOOD)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/vt_bad.log "FAIL: SLVT share is over 32%" \
	  $(PYTHON) scripts/vt_share.py $(SELFTEST_VT_BAD)

# FOUR-STATE RESET
SELFTEST_RESET_GOOD ?= $(SELFTEST_INPUTS)/reset_x_good.v
SELFTEST_RESET_BAD ?= $(SELFTEST_INPUTS)/reset_x_bad.v

selftest-reset-x:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/reset_good.log "reset outputs 2, unknown 0" \
	  $(PYTHON) scripts/reset_x_sim.py $(SELFTEST_RESET_GOOD) --work $(SELFTEST_BUILD)/reset_good
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/reset_bad.log "FAIL: 1 output bits are unknown after reset" \
	  $(PYTHON) scripts/reset_x_sim.py $(SELFTEST_RESET_BAD) --work $(SELFTEST_BUILD)/reset_bad

# SCAN SHIFT
SELFTEST_SCAN_CHAINS ?= $(SELFTEST_INPUTS)/scan_chains.txt
SELFTEST_SCAN_GOOD ?= $(SELFTEST_INPUTS)/scan_good.v
SELFTEST_SCAN_ENABLE_LOW ?= $(SELFTEST_INPUTS)/scan_enable_low.v
SELFTEST_SCAN_OPEN ?= $(SELFTEST_INPUTS)/scan_open.v

selftest-scan:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/scan_good.log "scan chains 16, shifted 16, failures 0" \
	  $(PYTHON) scripts/scan_shift_sim.py $(SELFTEST_SCAN_GOOD) --chains $(SELFTEST_SCAN_CHAINS) \
	  --work $(SELFTEST_BUILD)/scan_good
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/scan_enable_low.log "FAIL: 1 chains did not shift their patterns" \
	  $(PYTHON) scripts/scan_shift_sim.py $(SELFTEST_SCAN_ENABLE_LOW) --chains $(SELFTEST_SCAN_CHAINS) \
	  --work $(SELFTEST_BUILD)/scan_enable_low
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/scan_open.log "FAIL: chain 9 is open at net u_lane[9].stub" \
	  $(PYTHON) scripts/scan_shift_sim.py $(SELFTEST_SCAN_OPEN) --chains $(SELFTEST_SCAN_CHAINS) \
	  --work $(SELFTEST_BUILD)/scan_open

# FLOORPLAN FACTS
SELFTEST_FLOORPLAN ?= $(SELFTEST_INPUTS)/floorplan.json
SELFTEST_PLACE_GOOD ?= $(SELFTEST_INPUTS)/place_good.json
SELFTEST_PLACE_CLOCK_PIN ?= $(SELFTEST_INPUTS)/place_clock_pin.json
SELFTEST_PLACE_NO_SCAN ?= $(SELFTEST_INPUTS)/place_no_scan.json

selftest-floorplan:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/floorplan_good.log "127 passed, 0 failed" \
	  $(PYTHON) scripts/check_floorplan.py $(SELFTEST_FLOORPLAN) $(SELFTEST_PLACE_GOOD)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/floorplan_clock_pin.log \
	  "FAIL clk is south at x 90.02, not the middle of the south edge" \
	  $(PYTHON) scripts/check_floorplan.py $(SELFTEST_FLOORPLAN) $(SELFTEST_PLACE_CLOCK_PIN)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/floorplan_no_scan.log \
	  "FAIL missing or unreadable fact: place: scan.chains" \
	  $(PYTHON) scripts/check_floorplan.py $(SELFTEST_FLOORPLAN) $(SELFTEST_PLACE_NO_SCAN)

# CLOCK INSERTION AND SKEW
# Each bad set swaps one table into the good set.
SELFTEST_CLOCK_TABLES := slow:func:$(SELFTEST_CLOCK)/slow_func.txt slow:shift:$(SELFTEST_CLOCK)/slow_shift.txt \
  fast:func:$(SELFTEST_CLOCK)/fast_func.txt fast:shift:$(SELFTEST_CLOCK)/fast_shift.txt \
  typical:func:$(SELFTEST_CLOCK)/typical_func.txt typical:shift:$(SELFTEST_CLOCK)/typical_shift.txt
SELFTEST_CLOCK_SKEW ?= $(SELFTEST_CLOCK)/skew_slow_func.txt
SELFTEST_CLOCK_NO_ARRIVAL ?= $(SELFTEST_CLOCK)/no_arrival_fast_shift.txt

selftest-clock:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/clock_good.log \
	  "clock_check: PASS: insertion at most 350 ps and skew within 80 ps" \
	  $(PYTHON) scripts/clock_check.py --tables $(SELFTEST_CLOCK_TABLES)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/clock_skew.log "clock_check: FAIL: slow func: skew 87.0 ps over 80" \
	  $(PYTHON) scripts/clock_check.py --tables \
	  $(filter-out slow:func:%,$(SELFTEST_CLOCK_TABLES)) slow:func:$(SELFTEST_CLOCK_SKEW)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/clock_no_arrival.log \
	  "pin_flit[44]_reg/CLK has no clock arrival" \
	  $(PYTHON) scripts/clock_check.py --tables \
	  $(filter-out fast:shift:%,$(SELFTEST_CLOCK_TABLES)) fast:shift:$(SELFTEST_CLOCK_NO_ARRIVAL)

# BUMP FEED POINTS
# The good die is the placed block's, 207.576 by 129.6 um. The bad die is
# smaller than one 16 um pad.
SELFTEST_GOOD_DIE ?= 207.576 129.6
SELFTEST_BAD_DIE ?= 12 12

selftest-bump:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/bump_good.log "# VSS: 15 pads, 135 points" \
	  bash -c '$(PYTHON) scripts/bump_sources.py $(SELFTEST_GOOD_DIE) $(SELFTEST_BUILD)/power_sources.toml \
	  && cat $(SELFTEST_BUILD)/power_sources.toml'
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/bump_bad.log "um holds no pad" \
	  $(PYTHON) scripts/bump_sources.py $(SELFTEST_BAD_DIE) $(SELFTEST_BUILD)/power_sources_bad.toml

# ECO ROUTE ATTEMPTS
# eco/eco_run.sh with a stand-in for openroad: a route that stops twice with
# DRT-1231 (exit 3) and then passes gets the finish; four stops, or one
# other failure, fail the stage.
SELFTEST_ECO_STUB := $(SELFTEST_INPUTS)/eco_route_stub.sh
SELFTEST_ECO_RUN = rm -f $(SELFTEST_BUILD)/eco_$(1)/count; ECO_BUILD=$(SELFTEST_BUILD)/eco_$(1) ECO_DETAILED_ROUTE=1 \
  NUM_THREADS=1 OPENROAD_EXE=$(SELFTEST_ECO_STUB) STUB_COUNT=$(SELFTEST_BUILD)/eco_$(1)/count STUB_ROUTE_OK_AT=$(2) \
  STUB_ROUTE_FAIL=$(3) bash eco/eco_run.sh

selftest-eco-route:
	@mkdir -p $(SELFTEST_BUILD)/eco_retried $(SELFTEST_BUILD)/eco_stopped $(SELFTEST_BUILD)/eco_failed
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/eco_retried.log "stub: finish" \
	  bash -c '$(call SELFTEST_ECO_RUN,retried,3,3)'
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/eco_stopped.log "eco: detailed route attempt 4 failed with status 3" \
	  bash -c '$(call SELFTEST_ECO_RUN,stopped,9,3)'
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/eco_failed.log "eco: detailed route attempt 1 failed with status 1" \
	  bash -c '$(call SELFTEST_ECO_RUN,failed,2,1)'

# ISSUE RATE OVER MANY DRAWS
SELFTEST_DRAWS := $(SELFTEST_INPUTS)/draws
DRAWS_VERDICT = $(PYTHON) scripts/draws_verdict.py $(SELFTEST_DRAWS)/$(1) --draws 3 \
  --pending $(SELFTEST_DRAWS)/$(2) --key issue_rate_draws

selftest-draws:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/draws_pass.log "draws: PASS" $(call DRAWS_VERDICT,pass,pending_other)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/draws_short.log "FAIL: 1 draws below 4.0" \
	  $(call DRAWS_VERDICT,short,pending_other)
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/draws_listed.log "draws: OPEN, 1 short draws" \
	  $(call DRAWS_VERDICT,short,pending_listed)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/draws_stale_row.log "must leave" \
	  $(call DRAWS_VERDICT,pass,pending_listed)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/draws_error.log "out of slot order" \
	  $(call DRAWS_VERDICT,error,pending_listed)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/draws_crash.log "does not list its runs" \
	  $(call DRAWS_VERDICT,crash,pending_listed)

# TIMING REPORT CLOCK ARRIVAL
# flow/views.tcl on a clock gate that clocks two scan flops, with the kit's
# Liberty and the block's own mode constraints, in shift mode at the slow
# corner. The first bad run adds a case on the gate's own test enable pin,
# which the session leaves in place, so the gate keeps no rising arc and
# neither flop is clocked. The second leaves out the port delays.
SELFTEST_GATED := $(SELFTEST_BUILD)/gated_flops
SELFTEST_GATED_SDC := constraints/clocks.sdc $(SELFTEST_INPUTS)/gated_flops_io.sdc
SELFTEST_GATED_PIN_SDC := $(SELFTEST_INPUTS)/gated_flops_gate_pin.sdc
SELFTEST_GATED_REPORT = env VIEW=report VIEW_BUILD=$(SELFTEST_GATED) SIGNOFF_MODE=shift REPORT_CORNER=slow \
  SDC_FILES="$(1)" $(VIEW_RUN)

selftest-view-report:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/gated_flops_db.log "gated_flops: database and parasitics written" \
	  env GATED_FLOPS_BUILD=$(SELFTEST_GATED) $(OPENROAD) -no_init -no_splash -exit $(SELFTEST_INPUTS)/gated_flops_db.tcl
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/view_report_good.log "register and macro clock pins 2, clocked 2" \
	  $(call SELFTEST_GATED_REPORT,$(SELFTEST_GATED_SDC))
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/view_report_gate_pin.log \
	  "timing report: FAIL: 2 register clock pins have no clock arrival (first/CLK second/CLK)" \
	  $(call SELFTEST_GATED_REPORT,$(SELFTEST_GATED_SDC) $(SELFTEST_GATED_PIN_SDC))
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/view_report_no_delays.log \
	  "timing report: FAIL: 5 endpoints are unconstrained (q first/D first/SI gate/ENA second/D)" \
	  $(call SELFTEST_GATED_REPORT,constraints/clocks.sdc)

# CLOCK TREE WIRING
# The good dump keeps the base's wiring with one segment split in two and
# gives the leaf a new register with its wire; the bad ones move one wire
# by a track, or drop a base via from the leaf that gained the register.
SELFTEST_CLOCK_WIRES := $(SELFTEST_INPUTS)/clock_wires
SELFTEST_CLOCK_WIRES_RUN = $(PYTHON) scripts/clock_wire_check.py --base $(SELFTEST_CLOCK_WIRES)/base.txt \
  --eco $(SELFTEST_CLOCK_WIRES)/$(1).txt

selftest-clock-wires:
	@$(SELFTEST_EXPECT) pass $(SELFTEST_BUILD)/clock_wires_good.log \
	  "clock_wire_check: PASS: 2 clock nets wired as in the base, 1 keeping their base wiring with 1 new register" \
	  $(call SELFTEST_CLOCK_WIRES_RUN,good)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/clock_wires_rerouted.log \
	  "clock_wire_check: FAIL: net clknet_0_clk has wiring that differs from the base's" \
	  $(call SELFTEST_CLOCK_WIRES_RUN,rerouted)
	@$(SELFTEST_EXPECT) fail $(SELFTEST_BUILD)/clock_wires_cut_leaf.log \
	  "clock_wire_check: FAIL: net clknet_leaf_3_clk gained registers but does not keep its base wiring" \
	  $(call SELFTEST_CLOCK_WIRES_RUN,cut_leaf)
