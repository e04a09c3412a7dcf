export DESIGN_NAME = rtu_top
include $(dir $(lastword $(MAKEFILE_LIST)))orfs.mk
export SDC_FILE = $(PROJECT_DIR)/constraints/rtu_top.func.sdc

# The lane is hardened on its own, so the top maps only its hub.
export SYNTH_BLACKBOXES = rtu_lane

# FSM extraction re-encoded the APB side's register select as one-hot flops,
# whose names the RTL comparison cannot pair, so the top keeps the RTL's
# encoding.
export SYNTH_ARGS = -nofsm

# The handshake inputs arrive 427 to 480 ps into the cycle, and the clock
# gates of the registers that they enable missed their gating checks by up
# to 203 ps on top-14's global routes (ray_valid to the skid buffer's gate),
# so those registers keep their enable at D (flow/synth/top.tcl).
export CLOCK_GATE_LATE_INPUTS = ray_valid shell_valid cand_ready
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/top.tcl
