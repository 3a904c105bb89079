# Partition routing settings

# Leave a share of each layer's tracks to the detailed router
set_global_routing_layer_adjustment M2-M6 0.25
