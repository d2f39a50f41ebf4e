include = ["signoff/line_monitor.limits.toml", "signoff/line_monitor.sources.toml", "signoff/line_monitor.common.toml", "signoff/line_monitor.four_engines.toml"]
name = "line_monitor-spares"
design = "design.json"
patience = 3

[files]
synth = "build/synth/line_monitor.v"
def = "build/spares/final/line_monitor.def"
gds = "build/spares/final/line_monitor.gds"

# release 1.1 is release 1.0 with spare groups, added by ECO on its routed database
[frozen]
start = "build/flow/final/line_monitor.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_g*"]
reason = "the spare cells, their input ties and tie nets are the change itself; their outputs are open, and their clock pins are tied low, so they join no logic and no clock tree"

# the planned spares: 82 groups of 29 cells (flow/spares.cfg), on release 1.0's 107,649 placed cells and
# 15,344.211 um2 of cell area, both from the placement check of its release run
[[goal]]
figure = "spare_cells"
value = "placed_cells - 107649"
min = 2378
max = 2378

[[goal]]
figure = "spare_area_um2"
value = "cell_area_um2 - 15344.211"
min = 274.9
max = 275.1
