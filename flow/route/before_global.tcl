# routing resources: the stock reserve on every signal layer
set_global_routing_layer_adjustment M2-M7 0.25
