include = "signoff/rtu_top.limits.toml"
design = "designs/rtu_top.json"
patience = 4

[files]
synth = "build/rtu_top/1_synth.v"
odb = "build/rtu_top/6_final.odb"
gds = "build/rtu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.shift.sdc"]

[[macro]]
name = "rtu_lane"
lef = "build/rtu_lane/rtu_lane.lef"
gds = "build/rtu_lane/6_final.gds"
lib = { slow = "build/rtu_lane/rtu_lane_slow.lib", fast = "build/rtu_lane/rtu_lane_fast.lib", typical = "build/rtu_lane/rtu_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow's scan step"

# Scan ports in functional mode take the budget of the compute-domain ports,
# and every port in shift mode half the shift period each way.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.427]
output_ns = [0.0, 0.427]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
