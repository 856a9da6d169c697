# LAYER ADJUSTMENTS
# Pin access of the dense flop arrays takes most of M2 and much of M3, which the global
# router does not see, so it is given less of those layers and more of M4 to M6
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.20
