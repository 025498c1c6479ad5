# Settings that route signals on the supply layers
set_routing_layers -signal M2-M9 -clock M4-M9
