# Slice settings

SLICE_DESIGN ?= designs/rse_slice.json
SLICE_SDC := flow/constraints/rse_slice_func.sdc

# design and kit views
SLICE_COMMON := \
  DESIGN_TOP=rse_slice \
  MACROS=fakeram_256x64 \
  SDC_FILE=$(SLICE_SDC) \
  TOP_ROUTING_LAYER=M6

# synthesis
# ABC aims below the 1111 ps cycle to leave room for wires, the 11% late
# derate and the scan mux.
SLICE_SYNTH := $(SLICE_COMMON) \
  DESIGN_JSON=$(SLICE_DESIGN) \
  SYNTH_MACROS=fakeram_256x64 \
  SYNTH_BLACKBOXES= \
  SYNTH_VT='LVT RVT SLVT' \
  SYNTH_SEQ_VT=LVT \
  SYNTH_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*' \
  SYNTH_CLOCK_PS=800

# floorplan
# The outline is resized from the first placement to 52% utilization
# (see the specification's floorplan section).
SLICE_SIZE := 106 124
SLICE_FLOORPLAN := $(SLICE_COMMON) \
  DIE_SIZE='$(SLICE_SIZE)' \
  CORE_MARGIN=1.08 \
  MACRO_HALO=2 \
  PIN_EDGE_HALO=5 \
  PIN_PITCH=0.288 \
  PDN_SCRIPT=flow/scripts/pdn_slice.tcl

# placement and scan
# Clock wires are estimated as the mean of M5 and M6, where the slice's
# trunks run (kohm and fF per um, as in the platform's setRC.tcl).
SLICE_PLACE := $(SLICE_COMMON) \
  CLOCK_WIRE_RC='0.0156 0.174' \
  PLACE_DENSITY=0.62 \
  CELL_PAD=0 \
  SCAN_CHAINS=clk:0,1,2,3,4,5,6,7 \
  SCAN_PORT_EDGE=north \
  ASYNC_PORTS=
