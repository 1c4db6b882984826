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

# Port budgets that the specification leaves to the project: the ring's
# own ready signals, the scan chains and every port in shift.
[[timing.port]]
name = "ring_out_ready"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_in_ready"
modes = ["func"]
output_ns = [0.0, 4.5]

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

# The top is fed where the chip's grid lands on its M9 mesh, on every
# strap and at most 36 um apart along it, inside the chip's 40 um pitch.
[power]
mode = "func"
# made by flow/scripts/feed_points.py from the placed top, 36 um along each strap
sources.VDD = [["M9", 8.280, 17.651], ["M9", 8.280, 50.810], ["M9", 8.280, 83.970], ["M9", 8.280, 117.130], ["M9", 8.280, 150.289], ["M9", 29.880, 17.651], ["M9", 29.880, 50.810], ["M9", 29.880, 83.970], ["M9", 29.880, 117.130], ["M9", 29.880, 150.289], ["M9", 51.480, 17.651], ["M9", 51.480, 50.810], ["M9", 51.480, 83.970], ["M9", 51.480, 117.130], ["M9", 51.480, 150.289], ["M9", 73.080, 17.651], ["M9", 73.080, 50.810], ["M9", 73.080, 83.970], ["M9", 73.080, 117.130], ["M9", 73.080, 150.289], ["M9", 94.680, 17.651], ["M9", 94.680, 50.810], ["M9", 94.680, 83.970], ["M9", 94.680, 117.130], ["M9", 94.680, 150.289], ["M9", 116.280, 17.651], ["M9", 116.280, 50.810], ["M9", 116.280, 83.970], ["M9", 116.280, 117.130], ["M9", 116.280, 150.289], ["M9", 137.880, 17.651], ["M9", 137.880, 50.810], ["M9", 137.880, 83.970], ["M9", 137.880, 117.130], ["M9", 137.880, 150.289], ["M9", 159.480, 17.651], ["M9", 159.480, 50.810], ["M9", 159.480, 83.970], ["M9", 159.480, 117.130], ["M9", 159.480, 150.289], ["M9", 181.080, 17.651], ["M9", 181.080, 50.810], ["M9", 181.080, 83.970], ["M9", 181.080, 117.130], ["M9", 181.080, 150.289], ["M9", 202.680, 17.651], ["M9", 202.680, 50.810], ["M9", 202.680, 83.970], ["M9", 202.680, 117.130], ["M9", 202.680, 150.289], ["M9", 224.280, 17.651], ["M9", 224.280, 50.810], ["M9", 224.280, 83.970], ["M9", 224.280, 117.130], ["M9", 224.280, 150.289], ["M9", 245.880, 17.651], ["M9", 245.880, 50.810], ["M9", 245.880, 83.970], ["M9", 245.880, 117.130], ["M9", 245.880, 150.289], ["M9", 267.480, 17.651], ["M9", 267.480, 50.810], ["M9", 267.480, 83.970], ["M9", 267.480, 117.130], ["M9", 267.480, 150.289], ["M9", 289.080, 17.651], ["M9", 289.080, 50.810], ["M9", 289.080, 83.970], ["M9", 289.080, 117.130], ["M9", 289.080, 150.289], ["M9", 310.680, 17.651], ["M9", 310.680, 50.810], ["M9", 310.680, 83.970], ["M9", 310.680, 117.130], ["M9", 310.680, 150.289], ["M9", 332.280, 17.651], ["M9", 332.280, 50.810], ["M9", 332.280, 83.970], ["M9", 332.280, 117.130], ["M9", 332.280, 150.289], ["M9", 353.880, 17.651], ["M9", 353.880, 50.810], ["M9", 353.880, 83.970], ["M9", 353.880, 117.130], ["M9", 353.880, 150.289], ["M9", 375.480, 17.651], ["M9", 375.480, 50.810], ["M9", 375.480, 83.970], ["M9", 375.480, 117.130], ["M9", 375.480, 150.289], ["M9", 397.080, 17.651], ["M9", 397.080, 50.810], ["M9", 397.080, 83.970], ["M9", 397.080, 117.130], ["M9", 397.080, 150.289], ["M9", 418.680, 17.651], ["M9", 418.680, 50.810], ["M9", 418.680, 83.970], ["M9", 418.680, 117.130], ["M9", 418.680, 150.289], ["M9", 440.280, 17.651], ["M9", 440.280, 50.810], ["M9", 440.280, 83.970], ["M9", 440.280, 117.130], ["M9", 440.280, 150.289], ["M9", 461.880, 17.651], ["M9", 461.880, 50.810], ["M9", 461.880, 83.970], ["M9", 461.880, 117.130], ["M9", 461.880, 150.289], ["M9", 483.480, 17.651], ["M9", 483.480, 50.810], ["M9", 483.480, 83.970], ["M9", 483.480, 117.130], ["M9", 483.480, 150.289]]
sources.VSS = [["M9", 5.080, 17.651], ["M9", 5.080, 50.810], ["M9", 5.080, 83.970], ["M9", 5.080, 117.130], ["M9", 5.080, 150.289], ["M9", 26.680, 17.651], ["M9", 26.680, 50.810], ["M9", 26.680, 83.970], ["M9", 26.680, 117.130], ["M9", 26.680, 150.289], ["M9", 48.280, 17.651], ["M9", 48.280, 50.810], ["M9", 48.280, 83.970], ["M9", 48.280, 117.130], ["M9", 48.280, 150.289], ["M9", 69.880, 17.651], ["M9", 69.880, 50.810], ["M9", 69.880, 83.970], ["M9", 69.880, 117.130], ["M9", 69.880, 150.289], ["M9", 91.480, 17.651], ["M9", 91.480, 50.810], ["M9", 91.480, 83.970], ["M9", 91.480, 117.130], ["M9", 91.480, 150.289], ["M9", 113.080, 17.651], ["M9", 113.080, 50.810], ["M9", 113.080, 83.970], ["M9", 113.080, 117.130], ["M9", 113.080, 150.289], ["M9", 134.680, 17.651], ["M9", 134.680, 50.810], ["M9", 134.680, 83.970], ["M9", 134.680, 117.130], ["M9", 134.680, 150.289], ["M9", 156.280, 17.651], ["M9", 156.280, 50.810], ["M9", 156.280, 83.970], ["M9", 156.280, 117.130], ["M9", 156.280, 150.289], ["M9", 177.880, 17.651], ["M9", 177.880, 50.810], ["M9", 177.880, 83.970], ["M9", 177.880, 117.130], ["M9", 177.880, 150.289], ["M9", 199.480, 17.651], ["M9", 199.480, 50.810], ["M9", 199.480, 83.970], ["M9", 199.480, 117.130], ["M9", 199.480, 150.289], ["M9", 221.080, 17.651], ["M9", 221.080, 50.810], ["M9", 221.080, 83.970], ["M9", 221.080, 117.130], ["M9", 221.080, 150.289], ["M9", 242.680, 17.651], ["M9", 242.680, 50.810], ["M9", 242.680, 83.970], ["M9", 242.680, 117.130], ["M9", 242.680, 150.289], ["M9", 264.280, 17.651], ["M9", 264.280, 50.810], ["M9", 264.280, 83.970], ["M9", 264.280, 117.130], ["M9", 264.280, 150.289], ["M9", 285.880, 17.651], ["M9", 285.880, 50.810], ["M9", 285.880, 83.970], ["M9", 285.880, 117.130], ["M9", 285.880, 150.289], ["M9", 307.480, 17.651], ["M9", 307.480, 50.810], ["M9", 307.480, 83.970], ["M9", 307.480, 117.130], ["M9", 307.480, 150.289], ["M9", 329.080, 17.651], ["M9", 329.080, 50.810], ["M9", 329.080, 83.970], ["M9", 329.080, 117.130], ["M9", 329.080, 150.289], ["M9", 350.680, 17.651], ["M9", 350.680, 50.810], ["M9", 350.680, 83.970], ["M9", 350.680, 117.130], ["M9", 350.680, 150.289], ["M9", 372.280, 17.651], ["M9", 372.280, 50.810], ["M9", 372.280, 83.970], ["M9", 372.280, 117.130], ["M9", 372.280, 150.289], ["M9", 393.880, 17.651], ["M9", 393.880, 50.810], ["M9", 393.880, 83.970], ["M9", 393.880, 117.130], ["M9", 393.880, 150.289], ["M9", 415.480, 17.651], ["M9", 415.480, 50.810], ["M9", 415.480, 83.970], ["M9", 415.480, 117.130], ["M9", 415.480, 150.289], ["M9", 437.080, 17.651], ["M9", 437.080, 50.810], ["M9", 437.080, 83.970], ["M9", 437.080, 117.130], ["M9", 437.080, 150.289], ["M9", 458.680, 17.651], ["M9", 458.680, 50.810], ["M9", 458.680, 83.970], ["M9", 458.680, 117.130], ["M9", 458.680, 150.289], ["M9", 480.280, 17.651], ["M9", 480.280, 50.810], ["M9", 480.280, 83.970], ["M9", 480.280, 117.130], ["M9", 480.280, 150.289]]
