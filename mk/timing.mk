# Flat timing and the timing rules in force

TIMING_BUILD := $(BUILD)/timing
FLAT_TIMING := python3 scripts/flat_timing.py

# targets of the specification's clocking section
FLAT_LIMITS := --insertion-ps 600 --skew-ps 100 --clock-slew-ps 60 --unannotated-max 10

# Inputs are the routed finals of both levels. TIMING_SOURCE=dev takes
# the slice's clock tree and the top's placement instead, with wire RC
# estimated from placement, for work before the finals exist.
TIMING_SOURCE ?= final
ifeq ($(TIMING_SOURCE),dev)
FLAT_TOP_NETLIST := $(TIMING_BUILD)/dev/rse_top.v
FLAT_TOP_SPEF := $(TIMING_BUILD)/dev/rse_top.spef
FLAT_SLICE_NETLIST := $(TIMING_BUILD)/dev/rse_slice.v
FLAT_SLICE_SPEF := $(TIMING_BUILD)/dev/rse_slice.spef
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)
FLAT_LABEL := estimate, no parasitics: wire RC estimated from placement, the top has no clock tree
RULES_DB_rse_slice := $(SLICE_BUILD)/4_cts.odb
RULES_DB_rse_top := $(TOP_BUILD)/3_place.odb
RULES_SPEF_rse_slice :=
RULES_SPEF_rse_top :=
else
FLAT_TOP_NETLIST := $(TOP_BUILD)/6_final.v
FLAT_TOP_SPEF := $(TOP_BUILD)/6_final.spef
FLAT_SLICE_NETLIST := $(SLICE_BUILD)/6_final.v
FLAT_SLICE_SPEF := $(SLICE_BUILD)/6_final.spef
FLAT_INPUTS :=
FLAT_LABEL := routed, extracted parasitics
RULES_DB_rse_slice := $(SLICE_BUILD)/6_final.odb
RULES_DB_rse_top := $(TOP_BUILD)/6_final.odb
RULES_SPEF_rse_slice := $(SLICE_BUILD)/6_final.spef
RULES_SPEF_rse_top := $(TOP_BUILD)/6_final.spef
endif

FLAT_RUN = $(FLAT_TIMING) run --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --slice-netlist $(FLAT_SLICE_NETLIST) --top-reports $(TOP_BUILD)/reports/6_final \
  --label "$(FLAT_LABEL)" $(FLAT_LIMITS)

.PHONY: flat-timing flat-timing-bad timing-rules timing-rules-bad timing-rules-case

# netlists and estimated parasitics of the placed databases
$(TIMING_BUILD)/dev/rse_slice.v: $(SLICE_BUILD)/4_cts.odb
	env $(SLICE_PLACE) $(FLAT_TIMING) export --db $< --netlist $@ --spef $(basename $@).spef

$(TIMING_BUILD)/dev/rse_top.v: $(TOP_BUILD)/3_place.odb
	env $(TOP_PLACE) $(FLAT_TIMING) export --db $< --netlist $@ --spef $(basename $@).spef

# both modes at SS and FF, one sta process each
flat-timing: $(FLAT_INPUTS)
	$(FLAT_RUN) --slice-spef $(FLAT_SLICE_SPEF) --out $(TIMING_BUILD)/flat-$(TIMING_SOURCE)

# The script must refuse a slice netlist without rse_slice, which links
# the four instances as black boxes, and parasitics of another design
# read for the slice instances.
flat-timing-bad: $(FLAT_INPUTS)
	@mkdir -p $(TIMING_BUILD)/bad
	@echo "flat-timing-bad: slice netlist without rse_slice"
	@if $(FLAT_TIMING) run --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
	    --slice-netlist tests/cases/timing_missing_slice.v --slice-spef $(FLAT_SLICE_SPEF) \
	    --top-reports $(TOP_BUILD)/reports/6_final --label "$(FLAT_LABEL)" $(FLAT_LIMITS) \
	    --modes func --corners SS --out $(TIMING_BUILD)/bad/missing_slice > $(TIMING_BUILD)/bad/missing_slice.log 2>&1; then \
	  echo "flat_timing.py passed a netlist without rse_slice"; exit 1; fi
	@grep -h 'FAIL link' $(TIMING_BUILD)/bad/missing_slice/func_SS/flat.log
	@grep -q 'module rse_slice is missing' $(TIMING_BUILD)/bad/missing_slice/func_SS/flat.log || \
	  { echo "missing failure: module rse_slice is missing"; exit 1; }
	@echo "flat-timing-bad: parasitics of another design for the slices"
	@if $(FLAT_RUN) --slice-spef tests/cases/timing_foreign.spef \
	    --modes func --corners SS --out $(TIMING_BUILD)/bad/foreign_spef > $(TIMING_BUILD)/bad/foreign_spef.log 2>&1; then \
	  echo "flat_timing.py passed parasitics of another design"; exit 1; fi
	@grep -h 'FAIL annotation' $(TIMING_BUILD)/bad/foreign_spef/func_SS/flat.log
	@grep -q 'loaded nets without parasitics' $(TIMING_BUILD)/bad/foreign_spef/func_SS/flat.log || \
	  { echo "missing failure: loaded nets without parasitics"; exit 1; }
	@echo "flat_timing.py failed both bad inputs as expected"

# Aging derate and transition limits, one openroad session for each
# level, mode and corner, each with its own status file.
RULES_SESSIONS := $(foreach level,rse_slice rse_top,$(foreach mode,func shift,$(foreach corner,SS FF,$(level)-$(mode)-$(corner))))
RULES_SETTINGS_rse_slice = $(SLICE_COMMON)
RULES_SETTINGS_rse_top = $(TOP_COMMON)
rules_part = $(word $(2),$(subst -, ,$(1)))
.PHONY: $(addprefix timing-rules-,$(RULES_SESSIONS))

# run LEVEL SDC CORNER NAME: the check on one session, PASS or FAIL in NAME.status
define rules_run
	@mkdir -p $(TIMING_BUILD)/rules
	@echo "rules: $(4) started"
	@if env $(RULES_SETTINGS_$(1)) RULES_INPUT=$(RULES_DB_$(1)) RULES_SPEF=$(RULES_SPEF_$(1)) \
	    RULES_SDC=$(2) RULES_CORNER=$(3) RULES_REPORT=$(TIMING_BUILD)/rules/$(4).txt \
	    openroad -no_init -exit scripts/timing_rules.tcl > $(TIMING_BUILD)/rules/$(4).log 2>&1; then \
	  echo PASS > $(TIMING_BUILD)/rules/$(4).status; \
	else \
	  echo FAIL > $(TIMING_BUILD)/rules/$(4).status; \
	fi
	@grep -h '^rules: FAIL' $(TIMING_BUILD)/rules/$(4).log || true
	@echo "rules: $(4) $$(cat $(TIMING_BUILD)/rules/$(4).status), log $(TIMING_BUILD)/rules/$(4).log"
endef

$(addprefix timing-rules-,$(RULES_SESSIONS)): timing-rules-%:
	$(call rules_run,$(call rules_part,$*,1),flow/constraints/$(call rules_part,$*,1)_$(call rules_part,$*,2).sdc,$(call rules_part,$*,3),$*)

timing-rules: $(addprefix timing-rules-,$(RULES_SESSIONS))
	@failed=0; \
	for session in $(RULES_SESSIONS); do \
	  status=$$(cat $(TIMING_BUILD)/rules/$$session.status 2>/dev/null || echo FAIL); \
	  echo "$$session $$status"; \
	  [ "$$status" = PASS ] || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "TIMING RULES FAIL: $$failed of 8 sessions"; exit 1; fi; \
	echo "TIMING RULES PASS"

# The check must fail on the slice constraints without the aging derate.
timing-rules-bad:
	$(call rules_run,rse_slice,tests/cases/timing_no_aging.sdc,SS,bad-no-aging)
	@if grep -q PASS $(TIMING_BUILD)/rules/bad-no-aging.status; then \
	  echo "timing_rules.tcl passed constraints without the aging derate"; exit 1; fi
	@grep -q 'late cell derate, data is 1.05' $(TIMING_BUILD)/rules/bad-no-aging.log || \
	  { echo "missing failure: late cell derate, data is 1.05"; exit 1; }
	@echo "timing_rules.tcl failed the constraints without the aging derate as expected"

# This OpenSTA reads set_max_transition -clock_path but gives the clock
# pins only the design's data limit, and takes no limit on pins. The
# case shows both on three cells, and fails once the timer changes, so
# that the clock limit can then be put in force.
timing-rules-case:
	@mkdir -p $(TIMING_BUILD)/rules
	@echo "rules: clock slew case started"
	@status=0; sta -no_init -no_splash -exit tests/cases/clock_slew.tcl > $(TIMING_BUILD)/rules/clock_slew_case.log 2>&1 || status=$$?; \
	grep '^clock slew case' $(TIMING_BUILD)/rules/clock_slew_case.log; \
	grep -q '^clock slew case: PASS' $(TIMING_BUILD)/rules/clock_slew_case.log || status=1; \
	echo "rules: clock slew case log $(TIMING_BUILD)/rules/clock_slew_case.log"; exit $$status

# Paths of the ring request's held words in the top's functional mode and
# of scan_en in shift at both levels, on the routed finals. The bad run
# drops the two address-space flags from the held words and must fail.
EXCEPTION_OUT := $(TIMING_BUILD)/exception_paths
EXCEPTION_SLICE = env $(SLICE_FINAL) STAGE_INPUT=$(SLICE_BUILD)/6_final.odb EXCEPTION_SPEF=$(SLICE_BUILD)/6_final.spef
EXCEPTION_TOP = env $(TOP_FINAL) STAGE_INPUT=$(TOP_BUILD)/6_final.odb EXCEPTION_SPEF=$(TOP_BUILD)/6_final.spef

.PHONY: exception-paths exception-paths-slice exception-paths-top exception-paths-bad
exception-paths: exception-paths-slice exception-paths-top

exception-paths-slice:
	mkdir -p $(EXCEPTION_OUT)
	$(EXCEPTION_SLICE) SDC_FILE=flow/constraints/rse_slice_shift.sdc EXCEPTION_MODE=shift \
	  EXCEPTION_OUT=$(EXCEPTION_OUT)/rse_slice_shift.txt $(OPENROAD) scripts/exception_paths.tcl

exception-paths-top:
	mkdir -p $(EXCEPTION_OUT)
	$(EXCEPTION_TOP) SIGNOFF_MODE=1 EXCEPTION_MODE=func \
	  EXCEPTION_OUT=$(EXCEPTION_OUT)/rse_top_func.txt $(OPENROAD) scripts/exception_paths.tcl
	$(EXCEPTION_TOP) SDC_FILE=flow/constraints/rse_top_shift.sdc EXCEPTION_MODE=shift \
	  EXCEPTION_OUT=$(EXCEPTION_OUT)/rse_top_shift.txt $(OPENROAD) scripts/exception_paths.tcl

exception-paths-bad:
	mkdir -p $(EXCEPTION_OUT)/bad
	sed 's# u_config.access_slice_space\*/D u_config.access_core_space\*/D##' flow/constraints/rse_top_func.sdc \
	  > $(EXCEPTION_OUT)/bad/rse_top_func.sdc
	@if $(EXCEPTION_TOP) SDC_FILE=$(EXCEPTION_OUT)/bad/rse_top_func.sdc SIGNOFF_MODE=1 EXCEPTION_MODE=func \
	  EXCEPTION_OUT=$(EXCEPTION_OUT)/bad/rse_top_func.txt $(OPENROAD) scripts/exception_paths.tcl \
	  | tee $(EXCEPTION_OUT)/bad/run.log | grep -q 'exception: FAIL .*has a hold check'; then \
	  echo "exception-paths-bad: PASS, the report fails without the flags in the held words"; \
	else \
	  echo "exception-paths-bad: FAIL, the report did not find the hold check of a flag"; exit 1; \
	fi
