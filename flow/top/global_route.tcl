source $::env(BLOCK_OPEN)
source $::env(PROJECT_DIR)/flow/top/routes.tcl
open_block $::env(BLOCK_DIR)/4_cts.odb built
stand_in_views
use_stand_ins

# GLOBAL ROUTE
# M2 and M3 carry the pin access and the rails' vias, so they keep more of
# their tracks in reserve than the layers above.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The stock router met every track with the stand-ins in 3.6 minutes on
# top-11's tree, where CUGR on the real lanes had left 8,960 units of
# overflow.
global_route -congestion_iterations 30 -verbose

# CLOCK BALANCE
# The tree was balanced on placement's estimate of M5 wires. On the global
# routes of top-12's tree the gated registers were clocked up to 290 ps
# before the free-running ones, so the leaves are balanced again on the
# routes, and each round's buffers are routed before the next estimate.
source $::env(PROJECT_DIR)/flow/top/clock_balance.tcl
global_route -start_incremental
balance_clock_leaves clk $::env(LANE_LIB) 0.5 20 25 BUFx4_ASAP7_75t_L 4 6 estimate_on_routes

# SLEW AND CAPACITANCE
# Placement sized its repair buffers on estimated wires, and no later stage
# repaired them: on top-12's routes sign-off found 303 pins over the 320 ps
# slew limit at SS and 36 over the capacitance limit, all on placement's and
# the tree stage's buffers. They are repaired here on the global routes, with
# margins for the extraction's longer wires and vias. After the balance,
# which ends with a global_connect, the resizer refused to start (EST-0104:
# nets edited since the last estimate) with the router in incremental mode,
# and again after the mode was closed and the routes estimated. The
# estimator keeps its list of edited nets across an estimate on global
# routes, so the estimate on placement comes first. With a slew margin of
# 25%, top-16's sign-off still found 23 pins over the limit (worst 391 ps,
# 1.6 times the 240 ps aimed at), so the margin is 40%.
global_route -end_incremental
estimate_parasitics -placement
estimate_parasitics -global_routing
puts "clock tree cells held from repair: [protect_clock_tree]"
repair_design -slew_margin 40 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

write_db $::env(BLOCK_DIR)/5_0_global_route.odb
