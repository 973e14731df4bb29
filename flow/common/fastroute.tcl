# ---------------------------------------------------------------------------
# fastroute.tcl : global-route layers and capacity adjustments
# ---------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 carries the pin access, so it is derated most to keep the
# detailed router out of crowded Metal2
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
