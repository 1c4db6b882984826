# Clock wire reports of the routed levels

CLOCK_WIRES_OUT := $(BUILD)/clock_wires
CLOCK_WIRES_SLICE_DB ?= $(SLICE_BUILD)/6_final.odb
CLOCK_WIRES_TOP_DB ?= $(TOP_BUILD)/6_final.odb
CLOCK_WIRES = $(OPENROAD_PY) flow/scripts/clock_wires.py

.PHONY: clock-wires clock-wires-bad

# Both levels are reported even when the first fails. The databases are
# not rebuilt here: the routed stages take hours.
clock-wires:
	@mkdir -p $(CLOCK_WIRES_OUT)
	@status=0; \
	$(CLOCK_WIRES) $(CLOCK_WIRES_SLICE_DB) $(CLOCK_WIRES_OUT)/rse_slice.txt --check 2>&1 \
	  | tee $(CLOCK_WIRES_OUT)/rse_slice.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	$(CLOCK_WIRES) $(CLOCK_WIRES_TOP_DB) $(CLOCK_WIRES_OUT)/rse_top.txt --check 2>&1 \
	  | tee $(CLOCK_WIRES_OUT)/rse_top.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	exit $$status

# The report must fail on a slice with a trunk run copied onto M4 and
# name that net, and must count a short M2 wire at a pin as a stub.
clock-wires-bad:
	@mkdir -p $(CLOCK_WIRES_OUT)
	$(OPENROAD_PY) tests/cases/clock_wires_faults.py $(CLOCK_WIRES_SLICE_DB) $(CLOCK_WIRES_OUT)/faults_slice.odb \
	  $(CLOCK_WIRES_OUT)/faults_slice.expect $(CLOCK_WIRES_OUT)/faults_slice.absent
	@if $(CLOCK_WIRES) $(CLOCK_WIRES_OUT)/faults_slice.odb $(CLOCK_WIRES_OUT)/faults_slice.txt --check \
	    > $(CLOCK_WIRES_OUT)/faults_slice.log 2>&1; then \
	  echo "clock_wires.py passed the faulty slice"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(CLOCK_WIRES_OUT)/faults_slice.log
	@while read -r expected; do \
	  grep -qF -- "$$expected" $(CLOCK_WIRES_OUT)/faults_slice.txt || { echo "missing failure: $$expected"; exit 1; }; \
	done < $(CLOCK_WIRES_OUT)/faults_slice.expect
	@while read -r absent; do \
	  if grep -qF -- "$$absent" $(CLOCK_WIRES_OUT)/faults_slice.txt; then echo "stub reported as a fault: $$absent"; exit 1; fi; \
	done < $(CLOCK_WIRES_OUT)/faults_slice.absent
	@echo "clock_wires.py failed the faulty slice on its M4 run and kept the pin stub"
