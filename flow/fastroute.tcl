# routing resources
# M6 carries the power straps at a 5.4 um pitch, and its few overflowing edges clear with a smaller reserve there
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
