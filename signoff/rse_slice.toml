# Shiel-RSE slice sign-off
include = "signoff/rse_slice.limits.toml"
design = "designs/rse_slice.json"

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
synth = "$build/rse_slice/1_synth.v"
odb = "$build/rse_slice/6_final.odb"
gds = "$build/rse_slice/6_final.gds"

# Port budgets of the slice, derived in its functional constraints: the
# L2 ports leave room for the top's port buffer and wire, the ports toward
# the top split a flop-to-flop path across the channel.
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# modes, one constraint file each
[[mode]]
name = "func"
sdc = ["flow/constraints/rse_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rse_slice_shift.sdc"]

# The slice is fed over its M6 supply pins.
[power]
mode = "func"
# power and drop at the slow corner, where the 2.5% target is set
corner = "SS"
