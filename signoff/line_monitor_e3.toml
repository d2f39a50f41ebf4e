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

# coverage arms that no input reaches at three engines
[[coverage.exclude]]
module = "drain_sequencer"
text = ["end else if (run != 2'd3) begin"]
reason = "at three engines every read needs slot_free, which is run != 3, so drain_read and run = 3 never hold together and the arm that keeps run at 3 through a read is never taken"
