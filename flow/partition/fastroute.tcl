# global routing capacity
# Metal2 and Metal4 are the only vertical layers, and the bank channels and the logic strip need both, so
# they keep most of their tracks. Metal2 gives up the most, since it also carries the pin access.
# The horizontal layers keep nearly all of theirs: the column bus runs east-west along the north strip from
# the two channels to its pins, and where it crosses the via stacks under a TopMetal1 strap pair a larger
# reserve overflows.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
