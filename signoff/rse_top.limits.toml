# Shiel-RSE top: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000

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

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

# L2 write and flush ports, adjacent neighbour
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# CPU fabric acknowledgment
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# fence handshake
[[timing.port]]
name = "fence_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# register ring, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.0              # the top's share of 2.5%; each slice has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# throughput, from the workload run of the testbench
[[goal]]
figure = "bench_write_permille"
min = 950

[[goal]]
figure = "bench_flush_permille"
min = 900

# outline at RTL freeze: 496.256 x 185.16 um, set by the row of slices
# and the strip above it (specification, Floorplan, Top)
[[goal]]
figure = "die_area_um2"
max = 91887
