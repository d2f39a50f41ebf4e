include = ["signoff/line_monitor_e3.limits.toml", "signoff/line_monitor_e3.sources.toml", "signoff/line_monitor.common.toml"]
name = "line_monitor_e3"
design = "$source/design.json"
patience = 3

# the derivative's source is the patched copy that make e3-src writes
[vars]
source = "build/e3/src"
layout = "build/e3/flow/final"

[files]
synth = "build/e3/synth/line_monitor_e3.v"
def = "$layout/line_monitor_e3.def"
gds = "$layout/line_monitor_e3.gds"
