# Global routing's offer per layer for the tracker, read before its global
# route (PRE_GLOBAL_ROUTE_TCL). With the platform's 0.25 on every layer, the
# global route of the padded tracker filled M3 to 61% and M2 to 47% of their
# capacity against 22, 21 and 4% on M4 to M6, and detailed routing's
# violations gathered on M2 and M3 (tracker-route-7). With 0.45 on M2 and M3
# and 0.15 on M4 to M6, a fifth of the M2 and M3 demand moved up, with no
# overflow, and the first pass of detailed routing left 23% fewer violations
# for 25% less processor time at 70% (tracker-grt-1).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.15
