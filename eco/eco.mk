# REFRESH POSTPONEMENT TRIAL
SHELL := /bin/bash
KIGOMA_BUILD ?= build/kigoma
ECO_BUILD := build/eco
ECO_PATCH := eco/refresh_postpone.patch
YOSYS ?= yosys
WINDOW_DEPTH ?= 20
export WINDOW_DEPTH

.PHONY: eco-trial

# Cells and flops by unit in the base and patched netlist reports, and the
# difference. It fails when either report has no unit table.
define eco_count
FNR == 1 { file++ }
/^Cells by unit/ { table = 1; next }
table && NF == 0 { table = 0 }
table && NF == 4 && $$1 != "unit" {
  if (!($$1 in seen)) { seen[$$1] = 1; order[++units] = $$1 }
  cells[file, $$1] = $$2
  flops[file, $$1] = $$3
}
END {
  if (!((1, "total") in cells) || !((2, "total") in cells)) {
    print "eco-trial: a netlist report has no unit table"
    exit 1
  }
  printf "%-20s %8s %8s %8s %8s\n", "unit", "cells", "added", "flops", "added"
  for (i = 1; i <= units; i++) {
    unit = order[i]
    printf "%-20s %8d %8d %8d %8d\n", unit, cells[2, unit], cells[2, unit] - cells[1, unit],
      flops[2, unit], flops[2, unit] - flops[1, unit]
  }
  added = cells[2, "total"] - cells[1, "total"]
  added_flops = flops[2, "total"] - flops[1, "total"]
  printf "added against the base: %d cells, %d flops, %d logic cells\n", added, added_flops, added - added_flops
}
endef
export eco_count

# The synthesis script reads rtl/, flow/ and scripts/ from the folder that it
# runs in, so it runs inside the patched copy with flow/ and scripts/ linked.
eco-trial: $(KIGOMA_BUILD)/1_synth.v
	rm -rf $(ECO_BUILD)
	mkdir -p $(ECO_BUILD)/logs
	cp -r rtl $(ECO_BUILD)/rtl
	patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_BUILD) -i $(CURDIR)/$(ECO_PATCH)
	ln -s $(CURDIR)/flow $(ECO_BUILD)/flow
	ln -s $(CURDIR)/scripts $(ECO_BUILD)/scripts
	set -o pipefail; cd $(ECO_BUILD) && SYNTH_BUILD=$(CURDIR)/$(ECO_BUILD) \
	  $(YOSYS) -c flow/synth.tcl 2>&1 | tee logs/1_synth.log > /dev/null
	awk "$$eco_count" $(KIGOMA_BUILD)/1_synth.stat $(ECO_BUILD)/1_synth.stat
