include = ["signoff/line_monitor.limits.toml", "signoff/line_monitor.sources.toml", "signoff/line_monitor.common.toml", "signoff/line_monitor.four_engines.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/line_monitor.v"
def = "build/flow/final/line_monitor.def"
gds = "build/flow/final/line_monitor.gds"
