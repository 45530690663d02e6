# LAYER CAPACITY
# At the kit's flat 0.25, global route kept M2 and M3 at 54% and 53% in use
# against 21%, 15% and 1% on M4 to M6, and detailed route spent 3 h on the
# lower layers, where every pin is reached. M2 and M3 get less global
# capacity, so that longer nets go up, and M4 to M6 get more.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15
