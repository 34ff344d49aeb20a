include = "signoff/fcs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fcs/1_synth.v"
odb = "build/fcs/final.odb"
gds = "build/fcs/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and the chains are stitched after placement"

# SCAN PORTS IN FUNC
# The locked limits budget every port in shift; in func the scan ports are
# idle but still timed, and get the same 30% of the pixel period.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.267]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.267]
