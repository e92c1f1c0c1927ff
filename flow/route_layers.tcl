# layer capacity
# Metal2 holds the cells' pin access, so it keeps most of its tracks free for the detailed router.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
# the bank buses turn from the south channels into the column gap on Metal4 and Metal5. There the
# scanned layout overflowed by one track in six cells at 0.15, and with each lane's own registers
# in 22 cells at 0.10, at the channel's mouths beside the south macros, so those layers keep 5%
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $signal_layers -clock $signal_layers
