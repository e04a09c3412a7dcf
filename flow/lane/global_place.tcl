source $::env(PROJECT_DIR)/flow/lane/open.tcl
open_lane $::env(LANE_DIR)/2_3_pdn.odb

# PORT BUFFERS
# Every port gets its own buffer, so the top sees one input pin's load and one
# driver at each lane pin.
buffer_ports

# PLACEMENT
global_placement -density $::env(LANE_PLACE_DENSITY) -timing_driven -routability_driven -skip_io

write_db $::env(LANE_DIR)/3_1_global_place.odb
