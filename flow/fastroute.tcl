# Global routing layers and capacity

# Layer adjustments
# On the third release run M2 carried 59.6% of its tracks while M6 carried 25% and M7 2%,
# and the detailed router's violations sat on M2. M2 gives up capacity and M4 and M6 take
# it back, so the horizontal total stays about the same (tracks per um at 0.75 of M2, M4
# and M6 are 48.2, and at 0.55, 0.90 and 0.95 they are 48.8). Vertical layers follow the
# same pattern on M3, M5 and M7.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# Clock nets from M4 up, signals on M2 to M7
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
