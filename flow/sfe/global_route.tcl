# the lanes beside the keep-out overflowed by a few tracks with the platform's reserve of 25% on
# every layer, and the rest of the spine is far from full, so the top reserves 20%
set_global_routing_layer_adjustment M2-M7 0.20

# the routed top read slews up to 48% above their global-route estimate (run T10), so repair here keeps
# 30% of the slew limit and 20% of the capacitance limit free, and the closing ECO has little left to buffer
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
