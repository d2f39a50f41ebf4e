include = ["signoff/line_monitor.limits.toml", "signoff/line_monitor.sources.toml", "signoff/line_monitor.common.toml", "signoff/line_monitor.four_engines.toml"]
name = "line_monitor-1.5"
design = "$source/design.json"
patience = 3

# release 1.5: the four-engine block at interface revision 2, a layout of its own from synthesis on release 1.2's
# outline, pins and macro places; the bench is the revision 2 copy that make bench-src writes
[vars]
source = "build/src"

[files]
synth = "build/synth/line_monitor.v"
def = "build/flow/final/line_monitor.def"
gds = "build/flow/final/line_monitor.gds"
