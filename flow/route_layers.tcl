# Routing layers and global-route capacity, shared by global and detailed routing
# Signals and clocks take Metal2 to Metal5; TopMetal1 and TopMetal2 carry supply only.
# Every wire between the middle band and the north block passes beside u_ctx_sts1 on Metal2 or Metal4, in two
# strips of 212 um. With the usual reductions for this kit (0.65, 0.5, 0.15 and 0.15) about 100 nets found no
# vertical track there and global routing did not converge, so only Metal2 and Metal3 keep a small reserve for
# pin access.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.0
