# Scan shift simulation

SCAN_OUT := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/rse_slice/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/rse_top/6_final.v
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_SLICE_CHAINS := clk:0,1,2,3,4,5,6,7
SCAN_TOP_CHAINS := clk:0,1,2,3,4,5,6,7,8,9,10 ring_clk:11

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad scan-netlists-placed scan-shift-placed

# both levels on the final netlists, the top with the slice netlist beneath it
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(SCAN_SHIFT) --top rse_slice --chains '$(SCAN_SLICE_CHAINS)' --out $(SCAN_OUT)/rse_slice \
	  $(SCAN_SLICE_NETLIST)

scan-shift-top:
	$(SCAN_SHIFT) --top rse_top --chains '$(SCAN_TOP_CHAINS)' --out $(SCAN_OUT)/rse_top \
	  $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# The check must fail on a slice netlist with one scan input moved to scan_en.
scan-shift-bad:
	@test -f $(SCAN_SLICE_NETLIST) || { echo "scan-shift-bad: $(SCAN_SLICE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SCAN_OUT)/bad
	sed -f tests/cases/scan_broken_chain.sed $(SCAN_SLICE_NETLIST) > $(SCAN_OUT)/bad/rse_slice.v
	@if cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_OUT)/bad/rse_slice.v; then \
	  echo "scan-shift-bad: the edit changed nothing"; exit 1; fi
	@if $(SCAN_SHIFT) --top rse_slice --chains '$(SCAN_SLICE_CHAINS)' --out $(SCAN_OUT)/bad \
	    $(SCAN_OUT)/bad/rse_slice.v > $(SCAN_OUT)/bad/scan_shift.log 2>&1; then \
	  echo "scan_shift.py passed a broken chain"; exit 1; fi
	@grep -E '^FAIL|failed$$' $(SCAN_OUT)/bad/scan_shift.log
	@for expected in 'FAIL trace: chain [0-7] enters at scan_en' 'FAIL simulation: chain +[0-7] shows no shift' \
	    'FAIL trace: [0-9]+ of [0-9]+ scan flops are on no chain'; do \
	  grep -qE "$$expected" $(SCAN_OUT)/bad/scan_shift.log || { echo "missing failure: $$expected"; exit 1; }; done
	@echo "scan_shift.py failed the broken chain as expected"

# Netlists from the placed databases, for a run before the final netlists exist
SCAN_PLACED := $(SCAN_OUT)/placed
scan-netlists-placed:
	@mkdir -p $(SCAN_PLACED)
	MACROS=fakeram_256x64 DATABASE=$(BUILD)/rse_slice/3_place.odb NETLIST=$(SCAN_PLACED)/rse_slice.v \
	  openroad -no_init -exit tb/scan/write_netlist.tcl > $(SCAN_PLACED)/rse_slice.log
	MACROS=fakeregfile_128x64 BLOCK_LEFS=$(BUILD)/rse_slice/views/rse_slice.lef \
	  DATABASE=$(BUILD)/rse_top/3_place.odb NETLIST=$(SCAN_PLACED)/rse_top.v \
	  openroad -no_init -exit tb/scan/write_netlist.tcl > $(SCAN_PLACED)/rse_top.log

scan-shift-placed: scan-netlists-placed
	$(MAKE) scan-shift scan-shift-bad SCAN_SLICE_NETLIST=$(SCAN_PLACED)/rse_slice.v SCAN_TOP_NETLIST=$(SCAN_PLACED)/rse_top.v
