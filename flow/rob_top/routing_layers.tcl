# ROUTING LAYERS FOR THE GLOBAL ROUTER
# With M7 as its top layer the global router takes M7 over a hardened block as blocked when the
# block's obstructions reach M6, which left the north and south pin runs no way across the slices.
# M8 is named as its top layer but given no capacity, so M7 over the slices counts as free and
# no signal is routed on M8.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M8 1.0

# Over the slices M7 holds only the straight runs of the north and south pins, one on every fourth
# track, which need no room for vias or pin access; with the usual quarter held back the gcells
# beside the straps could not take them and the runs were turned sideways over the slices
set_global_routing_layer_adjustment M7 0.0
