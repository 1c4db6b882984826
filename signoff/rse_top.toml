# Shiel-RSE top sign-off
include = "signoff/rse_top.limits.toml"
design = "design.json"

# SRAM macros with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# scan ports, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; scan_out is tied low in the RTL"

# The flow's build folder; run with -D build=FOLDER for a build made
# with make BUILD=FOLDER.
[vars]
build = "build"

# flow outputs
[files]
synth = "$build/rse_top/1_synth.v"
odb = "$build/rse_top/6_final.odb"
gds = "$build/rse_top/6_final.gds"

# the hardened slice, by the views of its routed database
[[macro]]
name = "rse_slice"
lef = "$build/rse_slice/views/rse_slice.lef"
gds = "$build/rse_slice/6_final.gds"
lib = { slow = "$build/rse_slice/views/rse_slice_SS.lib", typical = "$build/rse_slice/views/rse_slice_TT.lib", fast = "$build/rse_slice/views/rse_slice_FF.lib" }

# Clock-domain crossings between clk and ring_clk: a request and
# acknowledge handshake of rse_sync_bit flops, with the request fields
# and the response held steady while their handshake bit is up.
[[crossing]]
scheme = "synchroniser"
from = ["core_request", "core_acknowledge", "fab_ack_ready"]
reason = "handshake request, acknowledge and the core's up state (the net that also drives fab_ack_ready), each through rse_sync_bit"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_n", "u_core_reset.u_reset_sync.stage1"]
reason = "core reset pin into its rse_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_n", "u_ring_reset.u_reset_sync.stage1"]
reason = "ring reset pin into its rse_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["core_write", "core_write_data", "core_address"]
to = ["u_config.access_write", "u_config.access_data", "u_config.access_address", "u_config.access_core_space", "u_config.access_slice_space"]
reason = "ring request fields, held by the station while core_request is up, captured through a clock gate enabled by the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["core_read_data", "core_error"]
to = ["u_ring_station.response_data", "u_ring_station.response_error"]
reason = "core response, held while the request stays up, taken when the acknowledge synchronizer is high"

# Port budgets that the specification leaves to the project: the scan
# chains and every port in shift.
[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# modes, one constraint file each
[[mode]]
name = "func"
sdc = ["flow/constraints/rse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rse_top_shift.sdc"]

# The top is fed where the chip's grid lands on its M9 mesh: on every
# strap, in six rows 30.5 um apart along it and 15.2 um from its ends,
# which is the feed that the integration notes require of the chip.
[power]
mode = "func"
# power and drop at the slow corner, where the 2.5% target is set
corner = "SS"
# made by flow/scripts/feed_points.py from the placed top, at most 30.5 um apart along each strap
sources.VDD = [["M9", 8.280, 16.305], ["M9", 8.280, 46.773], ["M9", 8.280, 77.241], ["M9", 8.280, 107.709], ["M9", 8.280, 138.177], ["M9", 8.280, 168.645], ["M9", 29.880, 16.305], ["M9", 29.880, 46.773], ["M9", 29.880, 77.241], ["M9", 29.880, 107.709], ["M9", 29.880, 138.177], ["M9", 29.880, 168.645], ["M9", 51.480, 16.305], ["M9", 51.480, 46.773], ["M9", 51.480, 77.241], ["M9", 51.480, 107.709], ["M9", 51.480, 138.177], ["M9", 51.480, 168.645], ["M9", 73.080, 16.305], ["M9", 73.080, 46.773], ["M9", 73.080, 77.241], ["M9", 73.080, 107.709], ["M9", 73.080, 138.177], ["M9", 73.080, 168.645], ["M9", 94.680, 16.305], ["M9", 94.680, 46.773], ["M9", 94.680, 77.241], ["M9", 94.680, 107.709], ["M9", 94.680, 138.177], ["M9", 94.680, 168.645], ["M9", 116.280, 16.305], ["M9", 116.280, 46.773], ["M9", 116.280, 77.241], ["M9", 116.280, 107.709], ["M9", 116.280, 138.177], ["M9", 116.280, 168.645], ["M9", 137.880, 16.305], ["M9", 137.880, 46.773], ["M9", 137.880, 77.241], ["M9", 137.880, 107.709], ["M9", 137.880, 138.177], ["M9", 137.880, 168.645], ["M9", 159.480, 16.305], ["M9", 159.480, 46.773], ["M9", 159.480, 77.241], ["M9", 159.480, 107.709], ["M9", 159.480, 138.177], ["M9", 159.480, 168.645], ["M9", 181.080, 16.305], ["M9", 181.080, 46.773], ["M9", 181.080, 77.241], ["M9", 181.080, 107.709], ["M9", 181.080, 138.177], ["M9", 181.080, 168.645], ["M9", 202.680, 16.305], ["M9", 202.680, 46.773], ["M9", 202.680, 77.241], ["M9", 202.680, 107.709], ["M9", 202.680, 138.177], ["M9", 202.680, 168.645], ["M9", 224.280, 16.305], ["M9", 224.280, 46.773], ["M9", 224.280, 77.241], ["M9", 224.280, 107.709], ["M9", 224.280, 138.177], ["M9", 224.280, 168.645], ["M9", 245.880, 16.305], ["M9", 245.880, 46.773], ["M9", 245.880, 77.241], ["M9", 245.880, 107.709], ["M9", 245.880, 138.177], ["M9", 245.880, 168.645], ["M9", 267.480, 16.305], ["M9", 267.480, 46.773], ["M9", 267.480, 77.241], ["M9", 267.480, 107.709], ["M9", 267.480, 138.177], ["M9", 267.480, 168.645], ["M9", 289.080, 16.305], ["M9", 289.080, 46.773], ["M9", 289.080, 77.241], ["M9", 289.080, 107.709], ["M9", 289.080, 138.177], ["M9", 289.080, 168.645], ["M9", 310.680, 16.305], ["M9", 310.680, 46.773], ["M9", 310.680, 77.241], ["M9", 310.680, 107.709], ["M9", 310.680, 138.177], ["M9", 310.680, 168.645], ["M9", 332.280, 16.305], ["M9", 332.280, 46.773], ["M9", 332.280, 77.241], ["M9", 332.280, 107.709], ["M9", 332.280, 138.177], ["M9", 332.280, 168.645], ["M9", 353.880, 16.305], ["M9", 353.880, 46.773], ["M9", 353.880, 77.241], ["M9", 353.880, 107.709], ["M9", 353.880, 138.177], ["M9", 353.880, 168.645], ["M9", 375.480, 16.305], ["M9", 375.480, 46.773], ["M9", 375.480, 77.241], ["M9", 375.480, 107.709], ["M9", 375.480, 138.177], ["M9", 375.480, 168.645], ["M9", 397.080, 16.305], ["M9", 397.080, 46.773], ["M9", 397.080, 77.241], ["M9", 397.080, 107.709], ["M9", 397.080, 138.177], ["M9", 397.080, 168.645], ["M9", 418.680, 16.305], ["M9", 418.680, 46.773], ["M9", 418.680, 77.241], ["M9", 418.680, 107.709], ["M9", 418.680, 138.177], ["M9", 418.680, 168.645], ["M9", 440.280, 16.305], ["M9", 440.280, 46.773], ["M9", 440.280, 77.241], ["M9", 440.280, 107.709], ["M9", 440.280, 138.177], ["M9", 440.280, 168.645], ["M9", 461.880, 16.305], ["M9", 461.880, 46.773], ["M9", 461.880, 77.241], ["M9", 461.880, 107.709], ["M9", 461.880, 138.177], ["M9", 461.880, 168.645], ["M9", 483.480, 16.305], ["M9", 483.480, 46.773], ["M9", 483.480, 77.241], ["M9", 483.480, 107.709], ["M9", 483.480, 138.177], ["M9", 483.480, 168.645]]
sources.VSS = [["M9", 5.080, 16.305], ["M9", 5.080, 46.773], ["M9", 5.080, 77.241], ["M9", 5.080, 107.709], ["M9", 5.080, 138.177], ["M9", 5.080, 168.645], ["M9", 26.680, 16.305], ["M9", 26.680, 46.773], ["M9", 26.680, 77.241], ["M9", 26.680, 107.709], ["M9", 26.680, 138.177], ["M9", 26.680, 168.645], ["M9", 48.280, 16.305], ["M9", 48.280, 46.773], ["M9", 48.280, 77.241], ["M9", 48.280, 107.709], ["M9", 48.280, 138.177], ["M9", 48.280, 168.645], ["M9", 69.880, 16.305], ["M9", 69.880, 46.773], ["M9", 69.880, 77.241], ["M9", 69.880, 107.709], ["M9", 69.880, 138.177], ["M9", 69.880, 168.645], ["M9", 91.480, 16.305], ["M9", 91.480, 46.773], ["M9", 91.480, 77.241], ["M9", 91.480, 107.709], ["M9", 91.480, 138.177], ["M9", 91.480, 168.645], ["M9", 113.080, 16.305], ["M9", 113.080, 46.773], ["M9", 113.080, 77.241], ["M9", 113.080, 107.709], ["M9", 113.080, 138.177], ["M9", 113.080, 168.645], ["M9", 134.680, 16.305], ["M9", 134.680, 46.773], ["M9", 134.680, 77.241], ["M9", 134.680, 107.709], ["M9", 134.680, 138.177], ["M9", 134.680, 168.645], ["M9", 156.280, 16.305], ["M9", 156.280, 46.773], ["M9", 156.280, 77.241], ["M9", 156.280, 107.709], ["M9", 156.280, 138.177], ["M9", 156.280, 168.645], ["M9", 177.880, 16.305], ["M9", 177.880, 46.773], ["M9", 177.880, 77.241], ["M9", 177.880, 107.709], ["M9", 177.880, 138.177], ["M9", 177.880, 168.645], ["M9", 199.480, 16.305], ["M9", 199.480, 46.773], ["M9", 199.480, 77.241], ["M9", 199.480, 107.709], ["M9", 199.480, 138.177], ["M9", 199.480, 168.645], ["M9", 221.080, 16.305], ["M9", 221.080, 46.773], ["M9", 221.080, 77.241], ["M9", 221.080, 107.709], ["M9", 221.080, 138.177], ["M9", 221.080, 168.645], ["M9", 242.680, 16.305], ["M9", 242.680, 46.773], ["M9", 242.680, 77.241], ["M9", 242.680, 107.709], ["M9", 242.680, 138.177], ["M9", 242.680, 168.645], ["M9", 264.280, 16.305], ["M9", 264.280, 46.773], ["M9", 264.280, 77.241], ["M9", 264.280, 107.709], ["M9", 264.280, 138.177], ["M9", 264.280, 168.645], ["M9", 285.880, 16.305], ["M9", 285.880, 46.773], ["M9", 285.880, 77.241], ["M9", 285.880, 107.709], ["M9", 285.880, 138.177], ["M9", 285.880, 168.645], ["M9", 307.480, 16.305], ["M9", 307.480, 46.773], ["M9", 307.480, 77.241], ["M9", 307.480, 107.709], ["M9", 307.480, 138.177], ["M9", 307.480, 168.645], ["M9", 329.080, 16.305], ["M9", 329.080, 46.773], ["M9", 329.080, 77.241], ["M9", 329.080, 107.709], ["M9", 329.080, 138.177], ["M9", 329.080, 168.645], ["M9", 350.680, 16.305], ["M9", 350.680, 46.773], ["M9", 350.680, 77.241], ["M9", 350.680, 107.709], ["M9", 350.680, 138.177], ["M9", 350.680, 168.645], ["M9", 372.280, 16.305], ["M9", 372.280, 46.773], ["M9", 372.280, 77.241], ["M9", 372.280, 107.709], ["M9", 372.280, 138.177], ["M9", 372.280, 168.645], ["M9", 393.880, 16.305], ["M9", 393.880, 46.773], ["M9", 393.880, 77.241], ["M9", 393.880, 107.709], ["M9", 393.880, 138.177], ["M9", 393.880, 168.645], ["M9", 415.480, 16.305], ["M9", 415.480, 46.773], ["M9", 415.480, 77.241], ["M9", 415.480, 107.709], ["M9", 415.480, 138.177], ["M9", 415.480, 168.645], ["M9", 437.080, 16.305], ["M9", 437.080, 46.773], ["M9", 437.080, 77.241], ["M9", 437.080, 107.709], ["M9", 437.080, 138.177], ["M9", 437.080, 168.645], ["M9", 458.680, 16.305], ["M9", 458.680, 46.773], ["M9", 458.680, 77.241], ["M9", 458.680, 107.709], ["M9", 458.680, 138.177], ["M9", 458.680, 168.645], ["M9", 480.280, 16.305], ["M9", 480.280, 46.773], ["M9", 480.280, 77.241], ["M9", 480.280, 107.709], ["M9", 480.280, 138.177], ["M9", 480.280, 168.645]]
