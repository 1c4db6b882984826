# Hand-off views of the slice and the top

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_STAGE := python3 flow/scripts/stage.py
HANDOFF_OPENROAD := openroad -no_init -threads 2 -exit
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS := rse_slice=$(SLICE_BUILD) rse_top=$(TOP_BUILD)

# Timing from the hand-off netlist and parasitics in OpenSTA must match
# the final stage within this many picoseconds. Port paths can move a
# little because the SDC's at_mean_arrival finds macros through OpenDB,
# which plain OpenSTA lacks, and may then pick another reference register
# (0.16 ps of hold slack at fence_done_ready on the routed top in func).
HANDOFF_TOLERANCE_PS ?= 1.0

.PHONY: handoff handoff-views handoff-check

# hand-off file, its source, the database behind it, the flow target
# that built the source and how the hand-off file was made from it
HANDOFF_ENTRIES := \
  rse_slice.gds:$(SLICE_BUILD)/6_final.gds:$(SLICE_BUILD)/6_final.odb:slice-gds:copy \
  rse_slice.lef:$(SLICE_BUILD)/views/rse_slice.lef:$(SLICE_BUILD)/6_final.odb:slice-views:copy \
  $(foreach corner,$(HANDOFF_CORNERS),rse_slice_$(corner).lib:$(SLICE_BUILD)/views/rse_slice_$(corner).lib:$(SLICE_BUILD)/6_final.odb:slice-views:scripts/handoff_liberty.py) \
  rse_slice.v:$(SLICE_BUILD)/6_final.odb:$(SLICE_BUILD)/6_final.odb:slice-final:scripts/handoff_netlist.tcl \
  rse_slice_physical.v:$(SLICE_BUILD)/6_final.odb:$(SLICE_BUILD)/6_final.odb:slice-final:scripts/handoff_netlist.tcl \
  rse_slice.spef:$(SLICE_BUILD)/6_final.spef:$(SLICE_BUILD)/6_final.odb:slice-final:copy \
  rse_slice_func.sdc:flow/constraints/rse_slice_func.sdc:$(SLICE_BUILD)/6_final.odb:slice-final:copy \
  rse_slice_shift.sdc:flow/constraints/rse_slice_shift.sdc:$(SLICE_BUILD)/6_final.odb:slice-final:copy \
  rse_top.gds:$(TOP_BUILD)/6_final.gds:$(TOP_BUILD)/6_final.odb:top-gds:copy \
  rse_top.lef:$(TOP_BUILD)/6_final.odb:$(TOP_BUILD)/6_final.odb:top-final:scripts/handoff_views.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),rse_top_$(corner).lib:$(TOP_BUILD)/6_final.spef:$(TOP_BUILD)/6_final.odb:top-final:scripts/handoff_views.tcl+scripts/handoff_liberty.py) \
  rse_top.v:$(TOP_BUILD)/6_final.odb:$(TOP_BUILD)/6_final.odb:top-final:scripts/handoff_netlist.tcl \
  rse_top_physical.v:$(TOP_BUILD)/6_final.odb:$(TOP_BUILD)/6_final.odb:top-final:scripts/handoff_netlist.tcl \
  rse_top.spef:$(TOP_BUILD)/6_final.spef:$(TOP_BUILD)/6_final.odb:top-final:copy \
  rse_top_func.sdc:flow/constraints/rse_top_func.sdc:$(TOP_BUILD)/6_final.odb:top-final:copy \
  rse_top_shift.sdc:flow/constraints/rse_top_shift.sdc:$(TOP_BUILD)/6_final.odb:top-final:copy

# notes for the reader of the manifest
HANDOFF_NOTES := \
  --note 'ASAP7 has one set of extraction rules, so one SPEF for each level serves the SS, TT and FF corners alike.' \
  --note 'The SRAM macros have no layout in the kit and stay empty cells in both GDS files. The top GDS holds the slice layout.' \
  --note 'The SDC files source /opt/signoff/sdc.tcl for the port budgets. Set SIGNOFF_MODE to time the functional mode as signed off, with scan_en held low.' \
  --note 'In plain OpenSTA the SDC counts the clock pins of macros and slices into the mean clock arrival of its port budgets, since it finds macros through OpenDB, so port paths can differ from OpenROAD by a fraction of a picosecond.' \
  --note 'The Liberty files are timing models of the routed levels, one corner each, written without a port driver. The top model times the slices by their own models.'

# views, netlists and parasitics from the final databases
handoff-views: slice-gds slice-views top-gds
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: layouts, parasitics and constraints into $(HANDOFF_DIR)"
	cp $(SLICE_BUILD)/6_final.gds $(HANDOFF_DIR)/rse_slice.gds
	cp $(TOP_BUILD)/6_final.gds $(HANDOFF_DIR)/rse_top.gds
	cp $(SLICE_BUILD)/views/rse_slice.lef $(HANDOFF_DIR)/rse_slice.lef
	cp $(SLICE_BUILD)/6_final.spef $(HANDOFF_DIR)/rse_slice.spef
	cp $(TOP_BUILD)/6_final.spef $(HANDOFF_DIR)/rse_top.spef
	cp flow/constraints/rse_slice_func.sdc flow/constraints/rse_slice_shift.sdc \
	  flow/constraints/rse_top_func.sdc flow/constraints/rse_top_shift.sdc $(HANDOFF_DIR)/

	@echo "handoff: netlists with and without physical-only cells"
	@$(HANDOFF_STAGE) --stage $(HANDOFF_LOGS)/rse_slice_netlist \
	  --settings "FLOW_THREADS=2 HANDOFF_DB=$(SLICE_BUILD)/6_final.odb \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/rse_slice.v HANDOFF_PHYSICAL=$(HANDOFF_DIR)/rse_slice_physical.v" \
	  --input $(SLICE_BUILD)/6_final.odb scripts/handoff_netlist.tcl \
	  --output $(HANDOFF_DIR)/rse_slice.v $(HANDOFF_DIR)/rse_slice_physical.v \
	  --run '$(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl'
	@$(HANDOFF_STAGE) --stage $(HANDOFF_LOGS)/rse_top_netlist \
	  --settings "FLOW_THREADS=2 HANDOFF_DB=$(TOP_BUILD)/6_final.odb \
	    HANDOFF_NETLIST=$(HANDOFF_DIR)/rse_top.v HANDOFF_PHYSICAL=$(HANDOFF_DIR)/rse_top_physical.v" \
	  --input $(TOP_BUILD)/6_final.odb scripts/handoff_netlist.tcl \
	  --output $(HANDOFF_DIR)/rse_top.v $(HANDOFF_DIR)/rse_top_physical.v \
	  --run '$(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl'

	@echo "handoff: top timing models and abstract, one corner a session"
	@$(HANDOFF_STAGE) --stage $(HANDOFF_LOGS)/rse_top_views \
	  --settings "$(TOP_COMMON) FLOW_THREADS=2 VIEW_SPEF=$(TOP_BUILD)/6_final.spef \
	    VIEW_DIR=$(HANDOFF_LOGS) VIEW_LEF=$(HANDOFF_DIR)/rse_top.lef" \
	  --input $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_SDC) flow/scripts/load.tcl flow/scripts/read_lefs.tcl \
	    scripts/handoff_views.tcl flow/scripts/view_constraints.tcl $(SLICE_BUILD)/views/rse_slice.lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_BUILD)/views/rse_slice_$(corner).lib) \
	  --output $(HANDOFF_DIR)/rse_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/rse_top_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),--run 'FLOW_CORNER=$(corner) STAGE_INPUT=$(TOP_BUILD)/6_final.odb \
	    $(HANDOFF_OPENROAD) scripts/handoff_views.tcl')

	@echo "handoff: Liberty headers with corner and derates"
	@for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/handoff_liberty.py --lib $(SLICE_BUILD)/views/rse_slice_$$corner.lib \
	    --out $(HANDOFF_DIR)/rse_slice_$$corner.lib --corner $$corner --database $(SLICE_BUILD)/6_final.odb \
	    --spef $(SLICE_BUILD)/6_final.spef --sdc $(SLICE_SDC) || exit 1; \
	  python3 scripts/handoff_liberty.py --lib $(HANDOFF_LOGS)/rse_top_$$corner.lib \
	    --out $(HANDOFF_DIR)/rse_top_$$corner.lib --corner $$corner --database $(TOP_BUILD)/6_final.odb \
	    --spef $(TOP_BUILD)/6_final.spef --sdc $(TOP_SDC) || exit 1; \
	done

	@echo "handoff: manifest"
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --levels $(HANDOFF_LEVELS) \
	  --entry $(HANDOFF_ENTRIES) $(HANDOFF_NOTES) --out $(HANDOFF_DIR)/manifest.json

# Read every view back in the tool that loads it, and hold the top's
# timing from its own netlist and parasitics to its final stage.
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --dir $(HANDOFF_DIR) \
  --reports rse_slice=$(SLICE_BUILD)/reports/6_final rse_top=$(TOP_BUILD)/reports/6_final \
  --tolerance-ps $(HANDOFF_TOLERANCE_PS) --out $(HANDOFF_LOGS)/check

handoff-check:
	$(HANDOFF_CHECK)

handoff: handoff-views
	$(HANDOFF_CHECK)
