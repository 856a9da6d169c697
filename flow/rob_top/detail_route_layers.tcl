# ROUTING LAYERS FOR THE DETAILED ROUTER
# Signals stay on M2 to M7; M8 and M9 carry only supply
set_routing_layers -signal M2-M7
