# the lanes beside the keep-out overflowed by a few tracks with the platform's reserve of 25% on
# every layer, and the rest of the spine is far from full, so the top reserves 20%
set_global_routing_layer_adjustment M2-M7 0.20
