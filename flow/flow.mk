KIGOMA_BUILD := build/kigoma
STAMPS := $(KIGOMA_BUILD)/stamps
LOGS := $(KIGOMA_BUILD)/logs
NUM_THREADS ?= 8
# Detailed routing runs alone and scales with threads, so its stages have a
# pinned count of their own, and the router's last iteration (-1: to the end).
ROUTE_THREADS ?= 14
ROUTE_END_ITERATION ?= -1
# The repair on the routed database adds and resizes cells and routes their
# nets again only with ROUTE_REPAIR_REROUTE = 1; by default it swaps Vt
# alone, which changes no geometry (flow/route_repair.tcl).
ROUTE_REPAIR_REROUTE ?= 0
OPENROAD ?= openroad
YOSYS ?= yosys
SDC_FILES := constraints/clocks.sdc constraints/io.sdc constraints/scan.sdc
export SDC_FILES NUM_THREADS

# From the clock tree on, the stages also read the flow's own constraints.
TREE_SDC_FILES := $(SDC_FILES) constraints/flow.sdc

# The layout picture is drawn by the GUI's renderer on Qt's offscreen platform.
OPENROAD_RUN = set -o pipefail; mkdir -p $(LOGS); QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit
OPENROAD_RUN_ROUTE = set -o pipefail; mkdir -p $(LOGS); QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit

.PHONY: synth floorplan global_place place cts spares global_route route route_repair final gds views view-reports check-floorplan check-global FORCE
.DELETE_ON_ERROR:

synth: $(KIGOMA_BUILD)/1_synth.v
floorplan: $(KIGOMA_BUILD)/2_floorplan.odb
global_place: $(KIGOMA_BUILD)/3_1_global.odb
place: $(KIGOMA_BUILD)/3_place.odb
cts: $(KIGOMA_BUILD)/4_cts.odb
spares: $(KIGOMA_BUILD)/4_1_spares.odb
global_route: $(KIGOMA_BUILD)/5_1_grt.odb
route: $(KIGOMA_BUILD)/5_route.odb
route_repair: $(KIGOMA_BUILD)/5_2_repair.odb
final: $(KIGOMA_BUILD)/6_final.odb
gds: $(KIGOMA_BUILD)/kigoma.gds

# STAGE INPUTS
synth_SETTINGS = WINDOW_DEPTH=$(WINDOW_DEPTH)
floorplan_SETTINGS = NUM_THREADS=$(NUM_THREADS)
global_place_SETTINGS = NUM_THREADS=$(NUM_THREADS)
place_SETTINGS = NUM_THREADS=$(NUM_THREADS)
cts_SETTINGS = NUM_THREADS=$(NUM_THREADS)
spares_SETTINGS = NUM_THREADS=$(NUM_THREADS)
global_route_SETTINGS = NUM_THREADS=$(NUM_THREADS)
route_SETTINGS = NUM_THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)
route_repair_SETTINGS = NUM_THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ROUTE_REPAIR_REROUTE=$(ROUTE_REPAIR_REROUTE)
final_SETTINGS =
gds_SETTINGS = GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)
synth_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/settings.tcl flow/synth.tcl scripts/count_cells.py
floorplan_INPUTS = $(KIGOMA_BUILD)/1_synth.v $(KIGOMA_BUILD)/1_synth.stat flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl \
  flow/report.tcl flow/scan_swap.tcl $(SDC_FILES)
global_place_INPUTS = $(KIGOMA_BUILD)/2_floorplan.odb flow/settings.tcl flow/global_place.tcl flow/buffer_trees.tcl flow/report.tcl \
  flow/scan_stitch.tcl $(SDC_FILES)
place_INPUTS = $(KIGOMA_BUILD)/3_1_global.odb flow/settings.tcl flow/place.tcl flow/report.tcl $(SDC_FILES)
cts_INPUTS = constraints/flow.sdc $(KIGOMA_BUILD)/3_place.odb flow/settings.tcl flow/cts.tcl flow/report.tcl flow/clock_report.tcl flow/clock_trim.tcl \
  flow/scan_stitch.tcl $(SDC_FILES)
spares_INPUTS = constraints/flow.sdc $(KIGOMA_BUILD)/4_cts.odb flow/settings.tcl flow/spares.tcl flow/report.tcl $(SDC_FILES)
global_route_INPUTS = constraints/flow.sdc $(KIGOMA_BUILD)/4_1_spares.odb flow/settings.tcl flow/global_route.tcl flow/report.tcl \
  flow/slvt_swaps.tcl flow/port_buffers.tcl $(SDC_FILES)
route_INPUTS = constraints/flow.sdc $(KIGOMA_BUILD)/5_1_grt.odb flow/settings.tcl flow/route.tcl flow/route_retry.tcl \
  flow/report.tcl $(SDC_FILES)
route_repair_INPUTS = constraints/flow.sdc $(KIGOMA_BUILD)/5_route.odb flow/settings.tcl flow/route_repair.tcl flow/route_retry.tcl \
  flow/extract.tcl flow/report.tcl flow/slvt_swaps.tcl flow/routed_swaps.tcl flow/port_buffers.tcl \
  $(SDC_FILES)
final_INPUTS = constraints/flow.sdc $(KIGOMA_BUILD)/5_2_repair.odb flow/settings.tcl flow/final.tcl flow/report.tcl $(SDC_FILES)
gds_INPUTS = $(KIGOMA_BUILD)/6_final.def flow/flow.mk

# CONTENT STAMPS
# Each stamp holds a hash of its stage's inputs and settings and is replaced
# only when that hash changes. A stage therefore reruns when the content of an
# input changes, never because a file was only touched or rewritten unchanged.
$(STAMPS)/floorplan.hash: $(KIGOMA_BUILD)/1_synth.v
$(STAMPS)/global_place.hash: $(KIGOMA_BUILD)/2_floorplan.odb
$(STAMPS)/place.hash: $(KIGOMA_BUILD)/3_1_global.odb
$(STAMPS)/cts.hash: $(KIGOMA_BUILD)/3_place.odb
$(STAMPS)/spares.hash: $(KIGOMA_BUILD)/4_cts.odb
$(STAMPS)/global_route.hash: $(KIGOMA_BUILD)/4_1_spares.odb
$(STAMPS)/route.hash: $(KIGOMA_BUILD)/5_1_grt.odb
$(STAMPS)/route_repair.hash: $(KIGOMA_BUILD)/5_route.odb
$(STAMPS)/final.hash: $(KIGOMA_BUILD)/5_2_repair.odb
$(STAMPS)/gds.hash: $(KIGOMA_BUILD)/6_final.def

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

$(KIGOMA_BUILD)/4_cts.odb: $(STAMPS)/cts.hash
	export SDC_FILES="$(TREE_SDC_FILES)"; $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log

$(KIGOMA_BUILD)/4_1_spares.odb: $(STAMPS)/spares.hash
	export SDC_FILES="$(TREE_SDC_FILES)"; $(OPENROAD_RUN) flow/spares.tcl 2>&1 | tee $(LOGS)/4_1_spares.log

$(KIGOMA_BUILD)/5_1_grt.odb: $(STAMPS)/global_route.hash
	export SDC_FILES="$(TREE_SDC_FILES)"; $(OPENROAD_RUN) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# The route keeps checkpoints in route_checkpoints and continues from the
# newest one when it is started again with the same stamp.
$(KIGOMA_BUILD)/5_route.odb: $(STAMPS)/route.hash
	export SDC_FILES="$(TREE_SDC_FILES)" NUM_THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	  OPENROAD_EXE=$(OPENROAD); \
	  $(OPENROAD_RUN_ROUTE) flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log

# Timing repair on the routed wires, extracted with the kit's rules.
$(KIGOMA_BUILD)/5_2_repair.odb: $(STAMPS)/route_repair.hash
	export SDC_FILES="$(TREE_SDC_FILES)" NUM_THREADS=$(ROUTE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	  ROUTE_REPAIR_REROUTE=$(ROUTE_REPAIR_REROUTE) \
	  OPENROAD_EXE=$(OPENROAD); $(OPENROAD_RUN_ROUTE) flow/route_repair.tcl 2>&1 | tee $(LOGS)/5_2_repair.log

# The DEF and netlist come with the final database.
$(KIGOMA_BUILD)/6_final.def: $(KIGOMA_BUILD)/6_final.odb
$(KIGOMA_BUILD)/6_final.odb: $(STAMPS)/final.hash
	export SDC_FILES="$(TREE_SDC_FILES)"; $(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log

# GDS
# The DEF is streamed with the kit's cell layouts by the flow's merge script.
# The register files have no layout in the kit and stay empty cells, which
# GDS_ALLOW_EMPTY admits by name; nothing else may be empty. The layer
# technology file finds its LEFs relative to the DEF's folder.
GDS_ALLOW_EMPTY := fakeregfile_.*
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef \
  $(KIT_DIR)/lef/fakeregfile_64x64.lef
PYTHON_EXE ?= python3
KLAYOUT ?= klayout

$(KIGOMA_BUILD)/objects/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(KIGOMA_BUILD)

$(KIGOMA_BUILD)/kigoma.gds: $(STAMPS)/gds.hash $(KIGOMA_BUILD)/objects/klayout.lyt
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz \
	  -rd design_name=kigoma -rd in_def=$(KIGOMA_BUILD)/6_final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(KIGOMA_BUILD)/objects/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# PLACED DESIGN CHECK
check-floorplan: $(KIGOMA_BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $(KIGOMA_BUILD)/reports/floorplan/floorplan.json \
	  $(KIGOMA_BUILD)/reports/place/place.json

check-global: $(KIGOMA_BUILD)/3_1_global.odb
	python3 scripts/check_floorplan.py $(KIGOMA_BUILD)/reports/floorplan/floorplan.json \
	  $(KIGOMA_BUILD)/reports/global_place/global_place.json

# HAND-OFF VIEWS
# Abstract, netlist, parasitics, constraints by mode and a timing model for
# each corner, all from the final database. Each timing model is written in
# a session of its own corner, in the functional mode.
VIEW_CORNERS := slow fast typical
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit flow/views.tcl

# view_rules BUILD LOGS ENV: the view targets of one revision, from its
# final database in BUILD, with ENV set for flow/views.tcl.
define view_rules
$(1)/views/kigoma.spef: $(1)/6_final.odb flow/views.tcl
	set -o pipefail; mkdir -p $(2); $(3) VIEW=spef $$(VIEW_RUN) 2>&1 | tee $(2)/7_spef.log

$(1)/views/kigoma.lef: $(1)/6_final.odb flow/views.tcl
	set -o pipefail; mkdir -p $(2); $(3) VIEW=lef $$(VIEW_RUN) 2>&1 | tee $(2)/7_lef.log

$(1)/views/kigoma_%.sdc: $(1)/6_final.odb flow/views.tcl $$(SDC_FILES)
	set -o pipefail; mkdir -p $(2); $(3) VIEW=sdc SIGNOFF_MODE=$$* $$(VIEW_RUN) 2>&1 | tee $(2)/7_sdc_$$*.log

$(1)/views/kigoma_%.lib: $(1)/views/kigoma.spef flow/views.tcl $$(SDC_FILES)
	set -o pipefail; mkdir -p $(2); $(3) VIEW=$$* SIGNOFF_MODE=func $$(VIEW_RUN) 2>&1 | tee $(2)/7_lib_$$*.log

$(1)/views/timing_%.rpt: $(1)/views/kigoma.spef flow/views.tcl $$(SDC_FILES)
	set -o pipefail; mkdir -p $(2); $(3) VIEW=report SIGNOFF_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  REPORT_CORNER=$$(word 2,$$(subst _, ,$$*)) $$(VIEW_RUN) 2>&1 | tee $(2)/7_report_$$*.log
endef

view_files = $(1)/views/kigoma.lef $(1)/views/kigoma_func.sdc $(1)/views/kigoma_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(1)/views/kigoma_$(corner).lib)
VIEW_MODES := func shift
view_reports = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)/views/timing_$(mode)_$(corner).rpt))

views: $(call view_files,$(KIGOMA_BUILD))
$(eval $(call view_rules,$(KIGOMA_BUILD),$(LOGS),))

# Setup, hold, slew and load reports for each mode and corner, next to the
# views (timing_MODE_CORNER.rpt). Each fails when a register or macro clock
# pin has no clock arrival or an endpoint is unconstrained.
view-reports: $(call view_reports,$(KIGOMA_BUILD))
