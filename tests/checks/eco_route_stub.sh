#!/usr/bin/env bash
# Stand-in for openroad in the self-test of eco/eco_run.sh: the stage and
# the finish pass, and the detailed route exits with STUB_ROUTE_FAIL (3 is
# DRT-1231) until its attempt STUB_ROUTE_OK_AT. Attempts are counted in
# STUB_COUNT. The stage and a passing route write the same clock wiring.
script="${*: -1}"
wires=tests/checks/clock_wires/base.txt
case "$script" in
  eco/eco_stage.tcl)
    echo "stub: stage"
    cp "$wires" "$ECO_BUILD/objects/clock_wires_base.txt" ;;
  eco/eco_finish.tcl) echo "stub: finish" ;;
  eco/eco_route.tcl)
    attempt=$(( $(cat "$STUB_COUNT" 2>/dev/null || echo 0) + 1 ))
    echo "$attempt" > "$STUB_COUNT"
    echo "stub: route attempt $attempt"
    [ "$attempt" -ge "$STUB_ROUTE_OK_AT" ] && cp "$wires" "$ECO_BUILD/objects/clock_wires_eco.txt" && exit 0
    exit "$STUB_ROUTE_FAIL" ;;
  *) echo "stub: unknown script $script"; exit 2 ;;
esac
