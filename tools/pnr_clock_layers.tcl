# Clock tree layers

# Hold each net that drives clock buffers or gates to M5-M7 with laypnr's set_net_routing,
# since set_routing_layers -clock leaves short nets and pin reaches on the lower layers.
set_net_routing -layers M5-M7 [get_nets $clock_tree_net_names]
puts "pnr_clock_layers: [llength $clock_tree_net_names] clock tree nets held to M5-M7"
