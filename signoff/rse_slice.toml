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
