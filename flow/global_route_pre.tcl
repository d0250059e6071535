# Global routing layers

# Take capacity off M2 and M3, where the rows' pins crowd the detailed router,
# so that more of the wiring climbs to M4 and above. Run 04 left 71% of the
# wire on M2 and M3 and M7 nearly empty.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.10
