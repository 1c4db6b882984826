# Shiel-RSE slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the slice's estimate of 24,000

[timing]
max_slew_ns = 0.100            # data transition; clock nets are held to 60 ps by the SDC

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[limits]
ir_drop_pct = 0.5              # the slice's share of 2.5%; the top has 2.0%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

# outline at RTL freeze: 114 x 121 um, the 52% partition utilization of
# the finished slice's cell area (specification, Floorplan, Slice)
[[goal]]
figure = "die_area_um2"
max = 13794
