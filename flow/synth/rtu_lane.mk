export DESIGN_NAME = rtu_lane
include $(dir $(lastword $(MAKEFILE_LIST)))orfs.mk
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_lane.func.sdc
