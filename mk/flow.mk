# Physical flow of the slice and the top

SLICE_BUILD := $(BUILD)/rse_slice
TOP_BUILD := $(BUILD)/rse_top

include flow/rse_slice.mk
include flow/rse_top.mk

OPENROAD := openroad -no_init -threads 4 -exit
OPENROAD_PY := openroad -python -exit
STAGE := python3 flow/scripts/stage.py
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: slice-synth slice-floorplan slice-place slice-views slice-flow
.PHONY: slice-cts slice-route slice-fill slice-eco slice-final slice-gds
.PHONY: top-synth top-floorplan top-place top-cts top-route top-fill top-eco top-final top-gds top-flow
.PHONY: flow-ci check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad flow-early flow-images flow-images-routed

# Level differences
# Each level lists its loader scripts with the views that they read. The
# top reads the slice's abstract and timing views in every stage after
# synthesis, balances its tree to the slice's clock arrival, and routes
# its clock nets without the tree's spacing rules
# (flow/scripts/clock_rules.py), which the slice keeps. The slice's GDS
# is merged into the top's.
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_LOAD := flow/scripts/load.tcl flow/scripts/read_lefs.tcl
SLICE_LOAD_CORNERS := flow/scripts/load_corners.tcl flow/scripts/read_lefs.tcl
SLICE_ROUTE_START := 4_cts
SLICE_MACRO_LEF := $(ASAP7)/lef/fakeram_256x64.lef

TOP_LOAD := $(SLICE_LOAD) $(SLICE_VIEWS)/rse_slice.lef $(SLICE_VIEWS)/rse_slice_SS.lib
TOP_LOAD_CORNERS := $(SLICE_LOAD_CORNERS) $(SLICE_VIEWS)/rse_slice.lef $(SLICE_VIEWS)/rse_slice_SS.lib \
  $(SLICE_VIEWS)/rse_slice_FF.lib
TOP_CTS_INPUTS := flow/scripts/slice_feed.tcl $(SLICE_VIEWS)/rse_slice_SS_clock.txt
TOP_CLOCK_RULES := --input flow/scripts/clock_rules.py \
  --run '$(OPENROAD_PY) flow/scripts/clock_rules.py $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_0_rules.odb'
TOP_ROUTE_START := 5_0_rules
TOP_ROUTE_INPUTS := flow/scripts/route_after_hold.tcl
TOP_MACRO_LEF := $(ASAP7)/lef/fakeregfile_128x64.lef
TOP_BLOCK_LEF := $(SLICE_VIEWS)/rse_slice.lef
TOP_BLOCK_GDS := $(SLICE_BUILD)/6_final.gds

# stages LEVEL,PREFIX: the recipes that both levels share
define level_stages
$(1)-synth:
	@$(STAGE) --stage $($(2)_BUILD)/1_synth --settings "$($(2)_SYNTH)" --design $($(2)_DESIGN) \
	  --input flow/synth/synth.tcl flow/synth/abc_speed.script flow/cells/rse_clock_gate.v \
	  --output $($(2)_BUILD)/1_synth.v \
	  --run 'yosys -c flow/synth/synth.tcl' \
	  --run 'python3 flow/scripts/cell_count.py $($(2)_BUILD)/synth_stat.json'

$(1)-floorplan: $(1)-synth
	@$(STAGE) --stage $($(2)_BUILD)/2_floorplan --settings "$($(2)_FLOORPLAN)" \
	  --input $($(2)_BUILD)/1_synth.v $($(2)_SDC) $($(2)_LOAD) flow/scripts/floorplan.tcl \
	    flow/scripts/$(1)_floorplan.py flow/scripts/scan_swap.py flow/scripts/power.tcl flow/scripts/pdn_$(1).tcl \
	  --output $($(2)_BUILD)/2_floorplan.odb \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/1_synth.v $(OPENROAD) flow/scripts/floorplan.tcl' \
	  --run '$(OPENROAD_PY) flow/scripts/$(1)_floorplan.py $($(2)_BUILD)/2_1_outline.odb $($(2)_BUILD)/2_2_macros.odb' \
	  --run '$(OPENROAD_PY) flow/scripts/scan_swap.py $($(2)_BUILD)/2_2_macros.odb $($(2)_BUILD)/2_3_scan.odb' \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/2_3_scan.odb $(OPENROAD) flow/scripts/power.tcl'

$(1)-place: $(1)-floorplan
	@$(STAGE) --stage $($(2)_BUILD)/3_place --settings "$($(2)_PLACE)" \
	  --input $($(2)_BUILD)/2_floorplan.odb $($(2)_SDC) $($(2)_LOAD) flow/scripts/global_place.tcl \
	    flow/scripts/scan_stitch.py flow/scripts/repair.tcl \
	  --output $($(2)_BUILD)/3_place.odb \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/2_floorplan.odb $(OPENROAD) flow/scripts/global_place.tcl' \
	  --run '$(OPENROAD_PY) flow/scripts/scan_stitch.py $($(2)_BUILD)/3_1_global.odb $($(2)_BUILD)/3_2_scan.odb' \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/3_2_scan.odb $(OPENROAD) flow/scripts/repair.tcl'

# clock tree with setup and hold repair at SS and FF
$(1)-cts: $(1)-place
	@$(STAGE) --stage $($(2)_BUILD)/4_cts --settings "$($(2)_CTS)" \
	  --input $($(2)_BUILD)/3_place.odb $($(2)_SDC) $($(2)_LOAD_CORNERS) flow/scripts/clock_procs.tcl flow/scripts/clock_split.tcl flow/scripts/cts.tcl \
	    $($(2)_CTS_INPUTS) \
	  --output $($(2)_BUILD)/4_cts.odb \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/3_place.odb $(OPENROAD) flow/scripts/cts.tcl'

# global and detailed routing
$(1)-route: $(1)-cts
	@$(STAGE) --stage $($(2)_BUILD)/5_route --settings "$($(2)_ROUTE)" \
	  --input $($(2)_BUILD)/4_cts.odb $($(2)_SDC) $($(2)_LOAD_CORNERS) flow/scripts/cell_lock.tcl flow/scripts/route.tcl \
	    $($(2)_ROUTE_INPUTS) \
	  --output $($(2)_BUILD)/5_route.odb \
	  $($(2)_CLOCK_RULES) \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/$($(2)_ROUTE_START).odb $(OPENROAD) flow/scripts/route.tcl'

# filler in every row
$(1)-fill: $(1)-route
	@$(STAGE) --stage $($(2)_BUILD)/5_fill --settings "$($(2)_ROUTE)" \
	  --input $($(2)_BUILD)/5_route.odb $($(2)_LOAD_CORNERS) flow/scripts/fill.tcl \
	  --output $($(2)_BUILD)/5_fill.odb \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/5_route.odb $(OPENROAD) flow/scripts/fill.tcl'

# repair on the routed and extracted database
$(1)-eco: $(1)-fill
	@$(STAGE) --stage $($(2)_BUILD)/5_eco --settings "$($(2)_ECO)" \
	  --input $($(2)_BUILD)/5_fill.odb $($(2)_SDC) $($(2)_LOAD_CORNERS) flow/scripts/cell_lock.tcl \
	    flow/scripts/extract.tcl flow/scripts/eco.tcl \
	  --output $($(2)_BUILD)/5_eco.odb \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/5_fill.odb $(OPENROAD) flow/scripts/eco.tcl'

# final database, DEF, netlist, parasitics, timing and clock wire by layer
$(1)-final: $(1)-eco
	@$(STAGE) --stage $($(2)_BUILD)/6_final --settings "$($(2)_FINAL)" \
	  --input $($(2)_BUILD)/5_eco.odb $($(2)_SDC) $($(2)_LOAD_CORNERS) flow/scripts/extract.tcl flow/scripts/clock_procs.tcl flow/scripts/final.tcl \
	    flow/scripts/clock_wires.py \
	  --output $($(2)_BUILD)/6_final.odb $($(2)_BUILD)/6_final.def $($(2)_BUILD)/6_final.spef \
	    $($(2)_BUILD)/reports/6_final/clock_wires.txt \
	  --run 'STAGE_INPUT=$($(2)_BUILD)/5_eco.odb $(OPENROAD) flow/scripts/final.tcl' \
	  --run '$(OPENROAD_PY) flow/scripts/clock_wires.py $($(2)_BUILD)/6_final.odb $($(2)_BUILD)/reports/6_final/clock_wires.txt'

# GDS from the final DEF with the kit's cell layouts
$(1)-gds: $(1)-final
	@$(STAGE) --stage $($(2)_BUILD)/7_gds --settings "GDS_ALLOW_EMPTY=$($(2)_GDS_EMPTY)" \
	  --input $($(2)_BUILD)/6_final.def flow/scripts/gds.py $($(2)_BLOCK_GDS) $($(2)_BLOCK_LEF) \
	  --output $($(2)_BUILD)/6_final.gds \
	  --run '$(PYTHON_EXE) flow/scripts/gds.py --def $($(2)_BUILD)/6_final.def --top rse_$(1) \
	    --tech $(ASAP7)/KLayout/asap7.lyt \
	    --lef $(CELL_LEFS) $($(2)_MACRO_LEF) $($(2)_BLOCK_LEF) \
	    --gds $(CELL_GDS) $($(2)_BLOCK_GDS) \
	    --allow-empty "$$$$GDS_ALLOW_EMPTY" --out $($(2)_BUILD)/6_final.gds'
endef

$(eval $(call level_stages,slice,SLICE))
$(eval $(call level_stages,top,TOP))

# The top is placed and its tree built on the slice's views, and the
# slice's GDS is merged into the top's.
top-floorplan top-cts: slice-views
top-gds: slice-gds

# Timing views and abstract of the slice, one corner a session. They
# come from the routed slice; SLICE_VIEW_SOURCE=3_place gives early views
# of the placed slice, so that the top can be placed before the slice is
# routed.
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEW_STAGE := $(if $(filter 3_place,$(SLICE_VIEW_SOURCE)),slice-place,slice-final)
SLICE_VIEW_SPEF := $(if $(filter 3_place,$(SLICE_VIEW_SOURCE)),,$(SLICE_BUILD)/6_final.spef)
SLICE_VIEW_INPUT := $(SLICE_BUILD)/$(SLICE_VIEW_SOURCE).odb
slice-views: $(SLICE_VIEW_STAGE)
	@$(STAGE) --stage $(SLICE_BUILD)/4_views --settings "$(SLICE_PLACE) VIEW_SPEF=$(SLICE_VIEW_SPEF)" \
	  --input $(SLICE_VIEW_INPUT) $(SLICE_VIEW_SPEF) $(SLICE_SDC) $(SLICE_LOAD) flow/scripts/views.tcl flow/scripts/view_constraints.tcl \
	  --output $(SLICE_VIEWS)/rse_slice.lef $(SLICE_VIEWS)/rse_slice_SS.lib \
	    $(SLICE_VIEWS)/rse_slice_TT.lib $(SLICE_VIEWS)/rse_slice_FF.lib \
	    $(if $(SLICE_VIEW_SPEF),$(SLICE_VIEWS)/rse_slice_SS_clock.txt) \
	  --run 'FLOW_CORNER=SS STAGE_INPUT=$(SLICE_VIEW_INPUT) $(OPENROAD) flow/scripts/views.tcl' \
	  --run 'FLOW_CORNER=TT STAGE_INPUT=$(SLICE_VIEW_INPUT) $(OPENROAD) flow/scripts/views.tcl' \
	  --run 'FLOW_CORNER=FF STAGE_INPUT=$(SLICE_VIEW_INPUT) $(OPENROAD) flow/scripts/views.tcl'

slice-flow: slice-gds slice-views
top-flow: top-gds

# checks for CI, against each level's own flow settings
SLICE_CHECK := $(SLICE_FLOORPLAN) $(SLICE_PLACE)
TOP_CHECK := $(TOP_FLOORPLAN) $(TOP_PLACE)

check-floorplan-slice: slice-place
	env $(SLICE_CHECK) $(OPENROAD_PY) scripts/check_floorplan.py $(SLICE_BUILD)/3_place.odb

check-floorplan-top: top-place
	env $(TOP_CHECK) $(OPENROAD_PY) scripts/check_floorplan.py $(TOP_BUILD)/3_place.odb

check-floorplan: check-floorplan-slice check-floorplan-top

# The check must fail on a slice with a turned bank, a pin on the wrong
# edge and a cut chain.
check-floorplan-bad: slice-place
	@mkdir -p $(BUILD)/flow
	$(OPENROAD_PY) tests/cases/floorplan_faults.py $(SLICE_BUILD)/3_place.odb $(BUILD)/flow/floorplan_faults.odb
	@if env $(SLICE_CHECK) $(OPENROAD_PY) scripts/check_floorplan.py $(BUILD)/flow/floorplan_faults.odb \
	    > $(BUILD)/flow/floorplan_faults.log 2>&1; then \
	  echo "check_floorplan.py passed a faulty floorplan"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ failed)' $(BUILD)/flow/floorplan_faults.log
	@for expected in 'orientation: .* is R90' 'pins: l2_wr_valid on the north edge' 'scan: chain [0-7] breaks'; do \
	  grep -qE "$$expected" $(BUILD)/flow/floorplan_faults.log || { echo "missing failure: $$expected"; exit 1; }; done
	@echo "check_floorplan.py failed the faulty floorplan as expected"

# CI: the slice through global placement, held to the floorplan and scan targets
flow-ci: check-floorplan-slice check-floorplan-bad

# early sign-off of both levels' constraints and taps on the placed databases
flow-early: check-floorplan-slice check-floorplan-top
	signoff run signoff/rse_slice.toml --early $(SLICE_BUILD)/3_place.odb --out $(BUILD)/flow/early-slice
	signoff run signoff/rse_top.toml --early $(TOP_BUILD)/3_place.odb --out $(BUILD)/flow/early-top

# Feed points of the chip's grid on the top's M9 mesh, at most 30.5 um
# apart along each strap, for the [power] sources of signoff/rse_top.toml.
top-feed-points: top-place
	$(OPENROAD_PY) flow/scripts/feed_points.py $(TOP_BUILD)/3_place.odb 30.5 | grep -E '^(# made|sources\.)' \
	  > $(TOP_BUILD)/feed_points.toml

# pictures of the placed levels for runs/
flow-images: slice-place top-place
	$(OPENROAD_PY) flow/scripts/image_boxes.py $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/3_place.boxes
	$(PYTHON_EXE) flow/scripts/image.py $(SLICE_BUILD)/3_place.boxes runs/rse_slice_placed.png 400
	$(OPENROAD_PY) flow/scripts/image_boxes.py $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.boxes
	$(PYTHON_EXE) flow/scripts/image.py $(TOP_BUILD)/3_place.boxes runs/rse_top_placed.png 900

# picture of the routed slice
flow-images-routed: slice-final top-final
	$(OPENROAD_PY) flow/scripts/image_boxes.py $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.boxes
	$(PYTHON_EXE) flow/scripts/image.py $(SLICE_BUILD)/6_final.boxes runs/rse_slice_routed.png 400
	$(OPENROAD_PY) flow/scripts/image_boxes.py $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.boxes
	$(PYTHON_EXE) flow/scripts/image.py $(TOP_BUILD)/6_final.boxes runs/rse_top_routed.png 900
