export DESIGN_NAME = rtu_top
include $(dir $(lastword $(MAKEFILE_LIST)))orfs.mk
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_top.func.sdc

# The lane is hardened on its own, so the top maps only its hub.
export SYNTH_BLACKBOXES = rtu_lane
