# Routing layers and the global router's reserve, for routing and the ECO

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
set_global_routing_layer_adjustment M2 $route(m2_adjustment)
set_global_routing_layer_adjustment M3-M7 $route(adjustment)

# Over the SRAMs M6 is the only east-west signal layer, and its wires there are
# long runs with no pin or cell below them, so it keeps a smaller reserve for
# detailed routing than the layers that reach the cells' pins.
set_global_routing_layer_adjustment M6 $route(m6_adjustment)
