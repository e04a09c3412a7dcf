source $::env(BLOCK_OPEN)
open_block $::env(ROUTED_DB) built

# ECO
# The threshold swaps keep each cell's footprint and pins, so the routing
# stands as it is. ECO_SWAPS names their script; it is empty at the top,
# whose routed ECO (flow/top/eco_route.tcl) has applied them already and
# resized some of the same cells since.
source $::env(PROJECT_DIR)/flow/route/swap.tcl
if {$::env(ECO_SWAPS) ne ""} {
  source $::env(ECO_SWAPS)
}
# Then the swaps that the last-swaps step found on the routed parasitics
# (flow/route/last_swaps.tcl).
source $::env(BLOCK_DIR)/5_4_last_swaps.tcl

# FILL
# Decap cells placed after routing can break spacing to the wires beside
# them, so the gaps take plain fillers only. Both flavours are offered, so
# that each gap can take the implant of the cells beside it.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# PRODUCTS
# Extraction drops the router's patches, so the products are written first.
write_db $::env(BLOCK_DIR)/6_final.odb
write_def $::env(BLOCK_DIR)/6_final.def
write_verilog $::env(BLOCK_DIR)/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BLOCK_DIR)/6_final.spef
read_spef $::env(BLOCK_DIR)/6_final.spef

# REPORTS
set reports $::env(BLOCK_DIR)/reports
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -corner fast -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
