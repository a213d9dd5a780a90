# Routing layers and global route capacity, for the placement stage's global route, the route stage and the ECO engine

# Signals stay on met1 to met4; met5 carries power only. With 0.45 and 0.35 on met1 and met2, the
# routability-driven placement of RTL c46ebdf overflowed by one track in a few gcells around the
# arbiter's window entries (71 in all, 46% use); with 0.40 and 0.30 it routed without overflow, at
# 42% use, in 13 minutes rather than 25.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.40
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

