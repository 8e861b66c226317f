# Global routing capacity

# Reserve more of M2 to M4 for pin access
# With the stock 25% on every layer M2 was 62% used and M7 2%, and detailed
# routing left tens of thousands of markers on M2. Half of M2 left overflow that
# global routing could not clear. The placer reads these settings too, so they
# are set here and not at floorplan.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
