# ============================================================================
# route_pre.tcl : global routing capacity by layer
# ============================================================================

# M2 carries the cells' pin access and the M1/M2 rails' vias, so it keeps
# more room than the layers above
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M7 0.25
