source $::env(PROJECT_DIR)/flow/lane/open.tcl
open_lane $::env(LANE_DIR)/2_2_scan_swap.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 and straps on M5, which are the lane's supply pins. The
# top drops its via stacks onto the straps, so nothing goes above M5.
define_pdn_grid -name lane -voltage_domains CORE -pins $::env(LANE_SUPPLY_LAYER)
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(LANE_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

write_db $::env(LANE_DIR)/2_3_pdn.odb
