#!/usr/bin/env bash
# ECO STAGE DRIVER, called by eco/eco_stage.mk with the stage's settings in
# the environment. eco/eco_stage.tcl edits, repairs, places and routes the
# patch globally; eco/eco_route.tcl routes in detail (ECO_ROUTE_SCOPE: the
# whole block again, the touched nets only, or the region around the patch),
# in a fresh process for each attempt, and the touched-net or region route is
# started again on the same database while it stops with DRT-1231 (exit 3),
# at most four attempts in all; the
# clock tree's wiring is then checked against the base's
# (scripts/clock_wire_check.py); eco/eco_finish.tcl times the routed wires
# with Vt swaps on short paths, fills, checks and writes the outputs.
set -euo pipefail
log=$ECO_BUILD/logs/6_eco.log
mkdir -p "$(dirname "$log")" "$ECO_BUILD/objects"
: > "$log"

run() {
  QT_QPA_PLATFORM=offscreen "$OPENROAD_EXE" -no_init -no_splash -threads "$NUM_THREADS" -exit "$1" 2>&1 | tee -a "$log"
}

run eco/eco_stage.tcl
if [ "$ECO_DETAILED_ROUTE" != 0 ]; then
  rm -f "$ECO_BUILD/objects/route_retries.txt" "$ECO_BUILD/objects/route_times.txt" "$ECO_BUILD/objects/eco_routed.odb"
  attempt=1
  while :; do
    status=0
    run eco/eco_route.tcl || status=$?
    if [ "$status" = 0 ]; then
      break
    fi
    if [ "$status" != 3 ] || [ "$attempt" = 4 ]; then
      echo "eco: detailed route attempt $attempt failed with status $status" | tee -a "$log"
      exit 1
    fi
    attempt=$((attempt + 1))
    echo "eco: detailed route attempt $attempt after DRT-1231" | tee -a "$log"
  done
  mkdir -p "$ECO_BUILD/reports"
  python3 scripts/clock_wire_check.py --base "$ECO_BUILD/objects/clock_wires_base.txt" \
    --eco "$ECO_BUILD/objects/clock_wires_eco.txt" 2>&1 | tee "$ECO_BUILD/reports/clock_wires.txt" | tee -a "$log"
fi
run eco/eco_finish.tcl
