# Global routing resources

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 carries the rails and the cell pins, and Metal2 loses most of its
# tracks to pin access under dense logic. Leaving that room in the global
# route keeps detailed routing short. With 0.65 and 0.50 on Metal2 and
# Metal3 the first route of the full design kept 7,000 overflows after 30
# rounds, most of them where a macro edge leaves a gcell no track and the
# route must turn aside into neighbours that were already full.
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
