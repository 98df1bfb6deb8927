# LAYER CAPACITY
# M2 and M3 are derated more than the platform's 0.25, so that global routing moves wires up to M4
# to M7. At 0.25 everywhere the detailed router was left with thousands of end-of-line markers on
# M2 and M3 while M7 carried 4 % of its capacity.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.25

# GRANT LOOP BOUND
# The repairs at global route work under the loop bound too. It is released in POST_GLOBAL_ROUTE_TCL.
source $::env(VGU_ROOT)/flow/grant_loop.tcl
grant_loop_bound
