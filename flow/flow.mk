KIGOMA_BUILD := build/kigoma
STAMPS := $(KIGOMA_BUILD)/stamps
LOGS := $(KIGOMA_BUILD)/logs
NUM_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
SDC_FILES := constraints/clocks.sdc constraints/io.sdc constraints/scan.sdc
export SDC_FILES NUM_THREADS

# The layout picture is drawn by the GUI's renderer on Qt's offscreen platform.
OPENROAD_RUN = set -o pipefail; mkdir -p $(LOGS); QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: synth floorplan global_place place check-floorplan check-global FORCE
.DELETE_ON_ERROR:

synth: $(KIGOMA_BUILD)/1_synth.v
floorplan: $(KIGOMA_BUILD)/2_floorplan.odb
global_place: $(KIGOMA_BUILD)/3_1_global.odb
place: $(KIGOMA_BUILD)/3_place.odb

# STAGE INPUTS
synth_SETTINGS = WINDOW_DEPTH=$(WINDOW_DEPTH)
floorplan_SETTINGS = NUM_THREADS=$(NUM_THREADS)
global_place_SETTINGS = NUM_THREADS=$(NUM_THREADS)
place_SETTINGS = NUM_THREADS=$(NUM_THREADS)
synth_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/settings.tcl flow/synth.tcl scripts/count_cells.py
floorplan_INPUTS = $(KIGOMA_BUILD)/1_synth.v $(KIGOMA_BUILD)/1_synth.stat flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl \
  flow/report.tcl flow/scan_swap.tcl $(SDC_FILES)
global_place_INPUTS = $(KIGOMA_BUILD)/2_floorplan.odb flow/settings.tcl flow/global_place.tcl flow/report.tcl \
  flow/scan_stitch.tcl $(SDC_FILES)
place_INPUTS = $(KIGOMA_BUILD)/3_1_global.odb flow/settings.tcl flow/place.tcl flow/report.tcl $(SDC_FILES)

# CONTENT STAMPS
# Each stamp holds a hash of its stage's inputs and settings and is replaced
# only when that hash changes. A stage therefore reruns when the content of an
# input changes, never because a file was only touched or rewritten unchanged.
$(STAMPS)/floorplan.hash: $(KIGOMA_BUILD)/1_synth.v
$(STAMPS)/global_place.hash: $(KIGOMA_BUILD)/2_floorplan.odb
$(STAMPS)/place.hash: $(KIGOMA_BUILD)/3_1_global.odb

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$($*_SETTINGS)"; sha256sum $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# STAGES
$(KIGOMA_BUILD)/1_synth.v: $(STAMPS)/synth.hash
	set -o pipefail; mkdir -p $(LOGS); $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log

$(KIGOMA_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(KIGOMA_BUILD)/3_1_global.odb: $(STAMPS)/global_place.hash
	$(OPENROAD_RUN) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log

$(KIGOMA_BUILD)/3_place.odb: $(STAMPS)/place.hash
	$(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

# PLACED DESIGN CHECK
check-floorplan: $(KIGOMA_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(KIGOMA_BUILD)/reports/floorplan/floorplan.json \
	  $(KIGOMA_BUILD)/reports/place/place.json

check-global: $(KIGOMA_BUILD)/3_1_global.odb
	python3 scripts/check_floorplan.py $(KIGOMA_BUILD)/reports/floorplan/floorplan.json \
	  $(KIGOMA_BUILD)/reports/global_place/global_place.json
