# Global routing capacity

# Reserve more of M2 to M4 for pin access
# The first detailed route of run 05 left 58,842 markers, most of them
# end-of-line and short markers on M2 where global routing had used 62%, while
# M5 and M7 stayed under a fifth used. Less capacity on the low layers moves
# the long connections up. Half of M2 left the router with overflow it could not
# clear, so M2 keeps 60%. The settings go here and not into the floorplan, since
# the placer reads them too.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
