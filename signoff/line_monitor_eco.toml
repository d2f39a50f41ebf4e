include = ["signoff/line_monitor.limits.toml", "signoff/line_monitor.sources.toml", "signoff/line_monitor.common.toml", "signoff/line_monitor.four_engines.toml"]
name = "line_monitor-eco"
design = "$source/design.json"
patience = 3

# the layout judged; make eco-difference sets it to release 1.1's to list the registers that the patch must change
[vars]
layout = "build/eco/final"
source = "build/eco/src"

# release 1.2: interface revision 2 in metal on release 1.1; the patched copy is written by make eco-src
[files]
synth = "build/eco/synth/line_monitor.v"
def = "$layout/line_monitor.def"
gds = "$layout/line_monitor.gds"

[frozen]
start = "build/spares/final/line_monitor.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_g43_sdff_1"]
reason = "spare_g43_sdff_1 holds the new write_test register, so its clock pin leaves its tie for the nearest hclk leaf net (clknet_leaf_6_hclk) and the tree gains that sink; the router stays on M2 to M7, so M8, M9 and the V7 and V8 cuts, which carry only the supply straps, are held"

# release 1.1's cells and area, which the ECO keeps: 107,649 placed cells and 15,344.211 um2 of release 1.0 and
# its 2,378 spare cells of 275.0 um2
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

# the frozen check counts the spare flop that joins the hclk tree as a cell added to the tree; base layers and
# placement hold every cell of release 1.1 in its place, and spare_cells holds the placed count to release 1.1's
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
