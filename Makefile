include flow/common.mk
include flow/lane.mk
-include flow/top.mk

.DEFAULT_GOAL := ci-lane

# SYNTHESIS OF THE TOP
# The top's own logic with the lane as a black box. The netlist is the
# product, since the database needs the lane's abstract.
TOP_SYNTH_NETLIST := $(BUILD_DIR)/synth/rtu_top/results/asap7/rtu_top/base/1_2_yosys.v
.PRECIOUS: $(BUILD_DIR)/synth/keys/rtu_top.key
$(BUILD_DIR)/synth/keys/rtu_top.key: FORCE
	$(call content_key,$(call design_files,rtu_top) $(SYNTH_SCRIPTS) $(PROJECT_DIR)/flow/synth/top.tcl $(PROJECT_DIR)/flow/synth/top_area.abc \
	  $(PROJECT_DIR)/flow/synth/rtu_top.mk,$(SYNTH_SETTINGS))
$(TOP_SYNTH_NETLIST): $(BUILD_DIR)/synth/keys/rtu_top.key
	$(call synthesize,rtu_top,$(TOP_SYNTH_NETLIST))

.PHONY: synth top-synth
top-synth: $(TOP_SYNTH_NETLIST)
synth: lane-synth top-synth

include flow/checks.mk
include flow/signoff.mk
include flow/ci.mk
