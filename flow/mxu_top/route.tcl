# Top routing settings

# Leave a share of each layer's tracks to the detailed router
# M6 and M7 carry no supply straps in the spine and nothing over the partitions, so they keep less in hand. With 0.25
# on every layer, 148 gcell edges overflowed on M6 in the bank channels, which the detailed router still closed.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# Read the router's own settings for this level, where the tool folder gives them
if {[info exists ::env(LAYOUT_ROUTER_SETTINGS)] && $::env(LAYOUT_ROUTER_SETTINGS) ne ""} {
  source $::env(LAYOUT_ROUTER_SETTINGS)
}
