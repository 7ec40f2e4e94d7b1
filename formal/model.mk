# PROTOCOL MODELS
MODEL_BUILD := build/model
MODEL_NAMES := messages scheduler
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC_FLAGS := -O2 -mcx16

.PHONY: model model-faults

$(MODEL_VERIFIERS): $(MODEL_BUILD)/%: formal/%.m formal/model.mk
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) --output $@.c $<
	cc $(MODEL_CC_FLAGS) -o $@ $@.c -lpthread

# A run passes only when the verifier exits cleanly, inside the time limit,
# and reports no error.
model: $(MODEL_VERIFIERS)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $$log | tr -s ' \t' ' '); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, did not finish in $(MODEL_TIME_LIMIT) s"; failed=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL, exit $$code, see $$log"; \
	    grep -A2 -E 'error trace for|liveness property' $$log | head -4; \
	    failed=1; \
	  else \
	    echo "model $$name: PASS,$$states wall $$seconds s"; \
	  fi; \
	done; \
	exit $$failed

# FAULT RUNS
# Each line changes one constant of a model and names the error its verifier
# must then report. A run that passes, or fails for another reason, fails
# the target.
define MODEL_FAULTS
messages|FAULT|1|stuck|invariant "ingress credits conserved" failed
messages|FAULT|2|stuck|invariant "live commands use the configuration in force" failed
messages|FAULT|3|stuck|invariant "live commands use the configuration in force" failed
messages|FAULT|4|stuck|bank order broken
messages|FAULT|5|stuck|command lost
messages|FAULT|6|stuck|slot taken twice
messages|FAULT|7|stuck|response buffer overflow
messages|FAULT|8|stuck|read returns another command's data
messages|FAULT|9|stuck|deadlock
messages|FAULT|10|stuck|response out of port order
messages|FAULT|11|off|liveness property "every command is answered" violated
messages|FAULT|12|stuck|invariant "completion credits conserved" failed
scheduler|FAULT|1|stuck|invariant "hit bits match the open row" failed
scheduler|FAULT|2|stuck|invariant "hit bits match the open row" failed
scheduler|FAULT|3|stuck|refresh and command in one slot
scheduler|FAULT|4|stuck|two entries granted in one cycle
scheduler|FAULT|5|stuck|bank order broken
scheduler|FAULT|6|stuck|invariant "every loaded command is in the window" failed
scheduler|FAULT|7|stuck|command before its bank's busy time ends
scheduler|FAULT|8|stuck|invariant "refresh issues in the first free cycle" failed
scheduler|FAULT|9|stuck|oldest command starved
scheduler|FAULT|10|stuck|refresh before its bank's busy time ends
scheduler|REFI_MIN|2|stuck|oldest command starved
scheduler|REFI_MIN|1|stuck|owed refresh count overflows
scheduler|REFI_MIN|6|stuck|cover "two refreshes owed" not hit
scheduler|REFRESH_WAIT_LIMIT|T_MISS - 2|stuck|refresh starved
scheduler|OLDEST_WAIT_LIMIT|29|stuck|oldest command starved
endef
export MODEL_FAULTS

model-faults:
	@command -v rumur > /dev/null || { echo "model-faults: rumur is not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)/faults
	@printf '%s\n' "$$MODEL_FAULTS" | { \
	  failed=0; count=0; \
	  while IFS='|' read -r name constant value deadlock expected; do \
	    [ -n "$$name" ] || continue; \
	    count=$$((count + 1)); \
	    run=$(MODEL_BUILD)/faults/$$name-$$count; \
	    sed "s/^  $$constant : [^;]*;/  $$constant : $$value;/" formal/$$name.m > $$run.m; \
	    if ! grep -q "^  $$constant : $$value;" $$run.m; then \
	      echo "fault $$count ($$name $$constant = $$value): FAIL, constant not found"; failed=1; continue; \
	    fi; \
	    rumur --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$run.c $$run.m > $$run.rumur.log 2>&1 \
	      && cc $(MODEL_CC_FLAGS) -o $$run $$run.c -lpthread \
	      || { echo "fault $$count ($$name $$constant = $$value): FAIL, verifier did not build"; failed=1; continue; }; \
	    timeout $(MODEL_TIME_LIMIT) $$run > $$run.log 2>&1; \
	    code=$$?; \
	    if [ $$code -ne 0 ] && [ $$code -ne 124 ] && grep -qF "$$expected" $$run.log; then \
	      echo "fault $$count ($$name $$constant = $$value): caught, $$expected"; \
	    else \
	      echo "fault $$count ($$name $$constant = $$value): FAIL, exit $$code, expected: $$expected"; failed=1; \
	    fi; \
	  done; \
	  echo "$$count fault runs"; \
	  exit $$failed; \
	}
