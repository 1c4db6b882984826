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
# Slices in a row on a 4 um margin with 10.032 um channels, and a strip of
# 58 um along the north edge. The upright tracker macros (33.6 um and a
# 2 um halo) stand flush with the north edge, and the 20 um below them
# is the only horizontal way past them on M2 to M4: about 1,060 nets
# cross each tracker's column on the placed top, against about 555
# derated tracks in a 38 um strip. At 38 um global routing did not
# converge, at 50 um it left 1,311 overflow after 20 iterations and at
# 58 um it converged with none (runs/top_first_route.rst). The die
# follows from the slice outline and this depth. The channels are
# 10.032 um, so that the slice pitch of 124.032 um is a whole number of
# M5 (48 nm) and M7 (64 nm) tracks and every slice's pins land on the
# top's tracks as the first slice's do. At 10 um the second and third
# slices' pins lay 16 nm off the M5 tracks, and the detailed router
# found no access point for two of them. Each tracker is centred under
# a pair of M9 supply straps (every 21.6 um, the first pair's centre
# 5.6 um from the core's west edge, as in pdn_top.tcl): 3.5 to 12 um
# beside them, the trackers dropped 3.06% and 3.16% on VDD and VSS,
# against the top's 2%, while the cells around them dropped 1.75%
# (make signoff at b5a4ca1).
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
# Clock wires are estimated as the mean of M6 and M7, where the top's
# trunk runs. The scan enable's gain buffering sees the signal wires at
# 2.5 times the kit's resistance and 1.5 times its capacitance, as in
# the slice: on the global routes of the top of b5f5ac2 its scan enable
# pins were the worst of 83 slew misses, at about 166 ps.
TOP_PLACE := $(TOP_COMMON) \
  CLOCK_WIRE_RC='0.0122 0.162' \
  PLACE_DENSITY=0.55 \
  CELL_PAD=0 \
  SCAN_ENABLE_WIRE_SCALE='2.5 1.5' \
  SCAN_CHAINS='clk:8,9,10 ring_clk:11' \
  SCAN_PORT_EDGE=west \
  ASYNC_PORTS='rst_n ring_rst_n'

# clock tree
# The trunk runs on M6 and M7. The slices hang on a feed of their own
# from the clock pin, and the top's registers are delayed at the root of
# their tree to the mean arrival inside the slices, read from the routed
# slice's views. A BUFx4 stage at the root measured about 22 ps at SS.
# Leaf nets over 50 um and upper nets over 80 um of half perimeter, or
# upper nets with more than six loads, are split in two
# (flow/scripts/clock_split.tcl). On the top of 6a10eb3 an upper net of
# 105 um with three loads, left whole under the old 150 um limit, read
# 64.1 ps at SS. Under an 80 um leaf limit a 24-register leaf net of
# 69 um read 62.9 ps at SS on the global routes of the tree stage.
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
# fit side by side on the machine's fifteen cores.
# The hold margin covers what the top loses after global routing. In the
# run at bc6dbfe, hold at FF went from +15.0 ps on the global routes to
# +1.1 ps extracted, and flat timing in shift mode read 3.3 ps less again
# at the L2 write data ports into the slices (-2.2 ps).
TOP_ROUTE := $(TOP_CTS) \
  CLOCK_TREE_BUILT=1 \
  ROUTE_ITERATIONS=64 \
  ROUTE_HOLD_MARGIN=25 \
  FLOW_THREADS=6 \
  FILL_CELLS='FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL'

# repair on the routed database, with the slice's setup margin and the
# route stage's six threads
TOP_ECO := $(TOP_ROUTE) \
  ECO_SLEW_MARGIN=20 \
  ECO_SETUP_MARGIN=10 \
  ECO_HOLD_MARGIN=5

# final database and stream-out
# The SRAMs have no layout in the kit and stay black boxes in the GDS.
TOP_FINAL := $(TOP_ROUTE)
TOP_GDS_EMPTY := fake.*
