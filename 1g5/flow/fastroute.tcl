# routing resources
# At 666 ps the grade's repair leaves one M6 edge over an engine macro a track past the 0.15 reserve, with free
# tracks beside it; no pins stand on M6 over the macros, so a smaller reserve serves there.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
