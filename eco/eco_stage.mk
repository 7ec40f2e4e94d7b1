# REFRESH-POSTPONEMENT ECO ON THE ROUTED BASE
# ECO_BASE may point at another routed final database of the base, such as a
# development copy. ECO_CELL_LIMIT is the specification's 400; a change over
# it is carried to the end and marked in the stage summary.
ECO_BASE ?= $(KIGOMA_BUILD)/6_final.odb
ECO_STAGE_BUILD := build/kigoma_eco
ECO_STAGE_STAMPS := $(ECO_STAGE_BUILD)/stamps
ECO_STAGE_LOGS := $(ECO_STAGE_BUILD)/logs
ECO_CELL_LIMIT ?= 400
ECO_STAGE_THREADS ?= $(ROUTE_THREADS)
# Development runs may stop at the global route with 0.
ECO_DETAILED_ROUTE ?= 1
# all: every signal net is routed again on its guides; touched: only the
# nets that the edits touched; region: the touched nets and every net with
# wires within ECO_ROUTE_MARGIN um of an added or taken cell
# (eco/eco_route.tcl says why region is the default). The clock tree keeps
# its wires in every scope.
ECO_ROUTE_SCOPE ?= region
ECO_ROUTE_MARGIN ?= 5
# Free sites on either side of each added cell in the ECO's legalization
# (eco/eco_stage.tcl, PLACEMENT).
ECO_PLACEMENT_PADDING ?= 2
# Target density of the added cells' global placement, or none.
ECO_PLACEMENT_DENSITY ?= 0.68
# Scales of the kit's signal wire RC for the stage's placement estimates
# (eco/eco_stage.tcl, WIRE ESTIMATES).
ECO_WIRE_CAP_SCALE ?= 1.25
ECO_WIRE_RES_SCALE ?= 1.0
# Setup margin of the stage's repairs, in ps (eco/eco_stage.tcl, REPAIR OF
# THE PATCH).
ECO_SETUP_MARGIN ?= 20

.PHONY: eco eco-synth

eco: $(ECO_STAGE_BUILD)/kigoma_eco.gds
eco-synth: $(ECO_BUILD)/1_synth.v

eco_SETTINGS = NUM_THREADS=$(ECO_STAGE_THREADS) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
  ECO_DETAILED_ROUTE=$(ECO_DETAILED_ROUTE) ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) \
  ECO_PLACEMENT_PADDING=$(ECO_PLACEMENT_PADDING) ECO_PLACEMENT_DENSITY=$(ECO_PLACEMENT_DENSITY) \
  ECO_WIRE_CAP_SCALE=$(ECO_WIRE_CAP_SCALE) ECO_WIRE_RES_SCALE=$(ECO_WIRE_RES_SCALE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
eco_INPUTS = $(ECO_BASE) $(ECO_BUILD)/1_synth.v eco/eco_run.sh eco/eco_stage.tcl eco/eco_common.tcl eco/eco_route.tcl \
  eco/eco_finish.tcl eco/eco_patch.py eco/eco_netlist.py scripts/loop_paths.tcl scripts/clock_wires.tcl \
  scripts/clock_wire_check.py eco/eco_check.py flow/settings.tcl \
  flow/report.tcl flow/route_retry.tcl flow/grt_layers.tcl flow/extract.tcl flow/slvt_swaps.tcl flow/routed_swaps.tcl \
  $(TREE_SDC_FILES)
eco_gds_SETTINGS = GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)
eco_gds_INPUTS = $(ECO_STAGE_BUILD)/6_final.def eco/eco_stage.mk

$(ECO_STAGE_STAMPS)/eco.hash: $(ECO_BASE) $(ECO_BUILD)/1_synth.v
$(ECO_STAGE_STAMPS)/eco_gds.hash: $(ECO_STAGE_BUILD)/6_final.def

# Content stamps as in flow/flow.mk.
$(ECO_STAGE_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ echo "$($*_SETTINGS)"; sha256sum $($*_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# The netlist and DEF come with the database.
$(ECO_STAGE_BUILD)/6_final.def $(ECO_STAGE_BUILD)/6_final.v: $(ECO_STAGE_BUILD)/6_final.odb
$(ECO_STAGE_BUILD)/6_final.odb: $(ECO_STAGE_STAMPS)/eco.hash
	export SDC_FILES="$(TREE_SDC_FILES)" ECO_BUILD=$(ECO_STAGE_BUILD) \
	  ECO_BASE=$(ECO_BASE) ECO_PATCHED=$(ECO_BUILD)/1_synth.v ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) ECO_DETAILED_ROUTE=$(ECO_DETAILED_ROUTE) \
	  ECO_ROUTE_SCOPE=$(ECO_ROUTE_SCOPE) ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_PLACEMENT_PADDING=$(ECO_PLACEMENT_PADDING) ECO_PLACEMENT_DENSITY=$(ECO_PLACEMENT_DENSITY) \
	  ECO_WIRE_CAP_SCALE=$(ECO_WIRE_CAP_SCALE) ECO_WIRE_RES_SCALE=$(ECO_WIRE_RES_SCALE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) NUM_THREADS=$(ECO_STAGE_THREADS) OPENROAD_EXE=$(OPENROAD) YOSYS=$(YOSYS); \
	  bash eco/eco_run.sh

# GDS
# The same merge as the base's, with a layer file whose LEF paths count from
# this stage's folder.
$(ECO_STAGE_BUILD)/objects/klayout.lyt: $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KIT_LEFS) --reference-dir $(ECO_STAGE_BUILD)

$(ECO_STAGE_BUILD)/kigoma_eco.gds: $(ECO_STAGE_STAMPS)/eco_gds.hash $(ECO_STAGE_BUILD)/objects/klayout.lyt
	set -o pipefail; mkdir -p $(ECO_STAGE_LOGS); GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen \
	  $(KLAYOUT) -zz -rd design_name=kigoma -rd in_def=$(ECO_STAGE_BUILD)/6_final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_STAGE_BUILD)/objects/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_STAGE_LOGS)/6_gds.log

# HAND-OFF VIEWS OF THE ECO REVISION
# The same views and reports as the base's (flow/flow.mk), from the ECO
# database, in build/kigoma_eco/views; the timing models' libraries are
# named kigoma_eco_CORNER.
.PHONY: eco-views eco-view-reports
eco-views: $(call view_files,$(ECO_STAGE_BUILD))
eco-view-reports: $(call view_reports,$(ECO_STAGE_BUILD))
$(eval $(call view_rules,$(ECO_STAGE_BUILD),$(ECO_STAGE_LOGS),VIEW_BUILD=$(ECO_STAGE_BUILD) VIEW_LIBRARY=kigoma_eco))
