# Top routing layers

# Set the layers and derates
# Signals and clocks stay on M2 to M7. The global router blocks the top layer
# over any macro whose obstructions reach the layer below it, which closed M7
# over all four engines and left the far engines' buses nowhere to go (269,000
# overflow). M8 is therefore the router's top layer but has no capacity, so M7
# stays open over the engines.
# M7 is not derated. Over the engines it carries straight buses alone, and
# under each supply strap only about four tracks are left, which a derate of
# 0.1 cut to three, one short for the far engines' pins in those columns.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
