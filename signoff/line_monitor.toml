include = "signoff/line_monitor.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/line_monitor.v"
def = "build/flow/final/line_monitor.def"
gds = "build/flow/final/line_monitor.gds"

[[mode]]
name = "func"
sdc = ["constraints/line_monitor.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/line_monitor_shift.sdc"]

# scan shift budgets, a fifth of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# scan ports in functional mode, where scan_en holds the chains still
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/platform/lib/fakeregfile_64x64.lib" }
model = ["memories/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/platform/lib/fakeram_256x64.lib" }
model = ["memories/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL drives scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"
