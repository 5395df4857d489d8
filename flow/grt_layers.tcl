# Global-route capacity by layer (PRE_GLOBAL_ROUTE_TCL)
# The platform derates every layer from M2 to M7 by a quarter. On the second release run
# that left M2 at 56% and M3 at 46% of their capacity while M7 carried 2%, and the
# detailed router's violations sat on M2 and M3 where the cells' M1 pins are reached.
# Derating the low layers harder moves the long wires up and leaves M2 to pin access:
# on cropped window A the first routing pass went from 2,445 to 1,946 violations
# (runs/release2.rst, "Cropped routing trials"). Placement keeps the platform's figures,
# since it reads its congestion estimate before this hook.
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-M7 0.15
