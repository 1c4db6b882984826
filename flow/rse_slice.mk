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
# The outline gives about 52% utilization with the finished cells.
SLICE_SIZE := 114 121
SLICE_FLOORPLAN := $(SLICE_COMMON) \
  DIE_SIZE='$(SLICE_SIZE)' \
  CORE_MARGIN=1.08 \
  MACRO_HALO=2 \
  PIN_EDGE_HALO=5 \
  PIN_PITCH=0.288 \
  PDN_SCRIPT=flow/scripts/pdn_slice.tcl

# placement and scan
# Clock wire RC is the mean of the trunk layers M5 and M6, in kOhm and fF
# per um. The scan enable's gain buffering sees 2.5 times the kit's wire
# resistance and 1.5 times its capacitance.
SLICE_PLACE := $(SLICE_COMMON) \
  CLOCK_WIRE_RC='0.0156 0.174' \
  PLACE_DENSITY=0.62 \
  CELL_PAD=0 \
  SCAN_ENABLE_WIRE_SCALE='2.5 1.5' \
  SCAN_CHAINS=clk:0,1,2,3,4,5,6,7 \
  SCAN_PORT_EDGE=north \
  ASYNC_PORTS=

# clock tree
# Tree buffers and clock gates are SLVT, because an LVT tree missed the
# slice's insertion budget. Setup is repaired to 40 ps past zero, because
# the global routes read about 60 ps worse than placement estimates.
SLICE_CTS := $(SLICE_PLACE) \
  CLOCK_LAYERS=M5-M6 \
  CTS_VT=SL \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_SL \
  CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
  CTS_CLUSTER_SIZE=24 \
  CTS_CLUSTER_DIAMETER=30 \
  CTS_BUFFER_DISTANCE=40 \
  CTS_BRANCH_DISTANCE=20 \
  CTS_DELAY_BUFFER=BUFx4_ASAP7_75t_SL \
  CTS_DELAY_STEP=20 \
  CLOCK_SPLIT_FANOUT=6 \
  ROUTE_ADJUSTMENTS='M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2' \
  SETUP_MARGIN=40 \
  HOLD_MARGIN=10

# routing and fill
# Fill with filler cells only, since decaps placed after routing can
# break spacing to the wires around them.
SLICE_ROUTE := $(SLICE_CTS) \
  CLOCK_TREE_BUILT=1 \
  ROUTE_ITERATIONS=64 \
  ROUTE_HOLD_MARGIN=5 \
  FLOW_THREADS=8 \
  FILL_CELLS='FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL'

# repair on the routed database
SLICE_ECO := $(SLICE_ROUTE) \
  ECO_SLEW_MARGIN=20 \
  ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=5

# final database and stream-out
# The banks have no layout in the kit and stay black boxes in the GDS.
SLICE_FINAL := $(SLICE_ROUTE)
SLICE_GDS_EMPTY := fakeram_.*
