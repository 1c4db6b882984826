# Top settings

TOP_DESIGN ?= design.json
TOP_SDC := flow/constraints/rse_top_func.sdc

# design, kit views and the slice's views
TOP_COMMON := \
  DESIGN_TOP=rse_top \
  MACROS=fakeregfile_128x64 \
  BLOCK_LEFS=$(SLICE_BUILD)/views/rse_slice.lef \
  BLOCK_LIBS=$(SLICE_BUILD)/views/rse_slice_CORNER.lib \
  SDC_FILE=$(TOP_SDC) \
  TOP_ROUTING_LAYER=M7

# synthesis, with the slice as a black box
TOP_SYNTH := $(TOP_COMMON) \
  DESIGN_JSON=$(TOP_DESIGN) \
  SYNTH_MACROS=fakeregfile_128x64 \
  SYNTH_BLACKBOXES=rse_slice \
  SYNTH_VT='LVT RVT SLVT' \
  SYNTH_SEQ_VT=LVT \
  SYNTH_DONT_USE='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*' \
  SYNTH_CLOCK_PS=800

# floorplan
# The strip is 58 um deep, so that a 20 um lane under the upright
# trackers carries the nets that cross their columns on M2 to M4. A
# shallower strip did not converge in global routing. The channels are
# 10.032 um, so that the slice pitch of 124.032 um is a whole number of
# M5 and M7 tracks and every slice's pins land on the top's tracks.
# TRACKER_COLUMNS (pitch, and first centre from the core's west edge)
# follows the M9 strap pairs of pdn_top.tcl, because trackers beside the
# straps dropped more than the top's IR share.
TOP_STRIP_DEPTH ?= 58
TOP_FLOORPLAN := $(TOP_COMMON) \
  CORE_MARGIN=1.08 \
  SLICE_MARGIN=4 \
  SIDE_MARGIN=4 \
  CHANNEL=10.032 \
  STRIP_DEPTH=$(TOP_STRIP_DEPTH) \
  TRACKER_GAP=24 \
  TRACKER_COLUMNS='21.6 5.6' \
  MACRO_HALO=2 \
  PIN_EDGE_HALO=0 \
  PIN_PITCH=0.24 \
  PDN_SCRIPT=flow/scripts/pdn_top.tcl

# placement and scan
# Clock wire RC is the mean of the trunk layers M6 and M7. The scan
# enable's wire estimate is scaled as in the slice.
TOP_PLACE := $(TOP_COMMON) \
  CLOCK_WIRE_RC='0.0122 0.162' \
  PLACE_DENSITY=0.55 \
  CELL_PAD=0 \
  SCAN_ENABLE_WIRE_SCALE='2.5 1.5' \
  SCAN_CHAINS='clk:8,9,10 ring_clk:11' \
  SCAN_PORT_EDGE=west \
  ASYNC_PORTS='rst_n ring_rst_n'

# clock tree
# The slices hang on a feed of their own from the clock pin, and the
# top's registers are delayed at their root to the mean arrival inside
# the slices, read from the routed slice's views. CTS_ROOT_DELAY_STEP is
# the delay of one BUFx4 root stage at SS. Leaf nets over 50 um and upper
# nets over 80 um of half perimeter, or upper nets with more than six
# loads, are split in two, because larger nets failed the clock slew limit.
TOP_CTS := $(TOP_PLACE) \
  CLOCK_LAYERS=M6-M7 \
  CTS_VT=SL \
  CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_SL \
  CTS_BUFFERS='BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
  CTS_CLUSTER_SIZE=24 \
  CTS_CLUSTER_DIAMETER=30 \
  CTS_BUFFER_DISTANCE=40 \
  CTS_BRANCH_DISTANCE=20 \
  CTS_DELAY_BUFFER=BUFx4_ASAP7_75t_SL \
  CTS_DELAY_STEP=20 \
  CTS_ROOT_DELAY_BUFFER=BUFx4_ASAP7_75t_SL \
  CTS_ROOT_DELAY_STEP=22 \
  SLICE_MASTER=rse_slice \
  SLICE_CLOCK_FILE=$(SLICE_BUILD)/views/rse_slice_SS_clock.txt \
  CLOCK_SPLIT_UM='50 80' \
  CLOCK_SPLIT_FANOUT=6 \
  ROUTE_ADJUSTMENTS='M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2' \
  SETUP_MARGIN=40 \
  HOLD_MARGIN=10

# routing and fill
# Six threads, so that the top's detailed routing and a slice's (eight)
# fit side by side on the machine's fifteen cores. The hold margin covers
# the hold that the top loses from the global routes to extraction and
# again in flat timing. The second round repairs the slew of the hold
# buffers' nets after the incremental route, which no later stage can
# repair without losing setup.
TOP_ROUTE := $(TOP_CTS) \
  CLOCK_TREE_BUILT=1 \
  ROUTE_ITERATIONS=64 \
  ROUTE_HOLD_MARGIN=25 \
  ROUTE_SECOND_ROUND=flow/scripts/route_after_hold.tcl \
  FLOW_THREADS=6 \
  FILL_CELLS='FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL'

# Repair on the routed database, with the slice's setup margin and the
# route stage's six threads. The slew margin is 5%, because at 20% the
# repair buffered 49 nets in the dense strip and their route left 20
# shorts on M2.
TOP_ECO := $(TOP_ROUTE) \
  ECO_SLEW_MARGIN=5 \
  ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=5

# final database and stream-out
# The SRAMs have no layout in the kit and stay black boxes in the GDS.
TOP_FINAL := $(TOP_ROUTE)
TOP_GDS_EMPTY := fake.*
