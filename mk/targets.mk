# Target checks on the routed levels

TARGETS_OUT := $(BUILD)/targets
TARGETS_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb
TARGETS_TOP_DB ?= $(TOP_BUILD)/6_final.odb

.PHONY: targets targets-slice targets-top targets-bad targets-bad-slice targets-bad-top

# Both levels are checked even when the first fails. The databases are
# not rebuilt here: the routed stages take hours.
targets:
	@mkdir -p $(TARGETS_OUT)
	@status=0; \
	$(OPENROAD_PY) scripts/check_targets.py rse_slice $(TARGETS_SLICE_DB) 2>&1 | tee $(TARGETS_OUT)/rse_slice.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(OPENROAD_PY) scripts/check_targets.py rse_top $(TARGETS_TOP_DB) --slice $(TARGETS_SLICE_DB) 2>&1 \
	  | tee $(TARGETS_OUT)/rse_top.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

targets-slice:
	@mkdir -p $(TARGETS_OUT)
	set -o pipefail; $(OPENROAD_PY) scripts/check_targets.py rse_slice $(TARGETS_SLICE_DB) 2>&1 | tee $(TARGETS_OUT)/rse_slice.log

targets-top:
	@mkdir -p $(TARGETS_OUT)
	set -o pipefail; $(OPENROAD_PY) scripts/check_targets.py rse_top $(TARGETS_TOP_DB) --slice $(TARGETS_SLICE_DB) 2>&1 \
	  | tee $(TARGETS_OUT)/rse_top.log

# check NAME LEVEL DATABASE [OPTIONS]: the check must fail on a faulty
# copy and name every fault that the generator wrote into NAME.expect.
define targets_bad
	@mkdir -p $(TARGETS_OUT)
	$(OPENROAD_PY) tests/cases/targets_faults.py $(3) $(TARGETS_OUT)/$(1).odb $(TARGETS_OUT)/$(1).expect
	@if $(OPENROAD_PY) scripts/check_targets.py $(2) $(TARGETS_OUT)/$(1).odb $(4) > $(TARGETS_OUT)/$(1).log 2>&1; then \
	  echo "check_targets.py passed the faulty $(2)"; exit 1; fi
	@grep -E '^(FAIL|targets:)' $(TARGETS_OUT)/$(1).log
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(TARGETS_OUT)/$(1).log || { echo "missing failure: $$expected"; exit 1; }; \
	done < $(TARGETS_OUT)/$(1).expect
	@echo "check_targets.py failed the faulty $(2) on every fault"
endef

targets-bad-slice:
	$(call targets_bad,faults_slice,rse_slice,$(TARGETS_SLICE_DB))

# The faulty top is checked with the faulty slice, so the whole block's
# SLVT share must fail as well.
targets-bad-top: targets-bad-slice
	$(call targets_bad,faults_top,rse_top,$(TARGETS_TOP_DB),--slice $(TARGETS_OUT)/faults_slice.odb)
	@grep -qF 'FAIL slvt block' $(TARGETS_OUT)/faults_top.log || { echo "missing failure: FAIL slvt block"; exit 1; }

targets-bad: targets-bad-slice targets-bad-top
